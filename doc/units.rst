Ledsham-DMAP units
==================

This document gives the ports and the behaviour of each unit of ``dmap``,
as the RTL of release 1.5 in ``rtl/`` implements them. What is visible at
the block's ports is in the interface specification; the floorplan,
clocking and sizes are in the plan.

Conventions
-----------

Every core unit is clocked by ``core_clk`` and reset by ``rst_n``, the core
reset after its synchronizer (``reset_sync`` with synchronous assertion and
release, forced inactive by ``test_mode``). Flip-flops use
``always_ff @(posedge clk or negedge rst_n)`` where they need a reset. Wide
data registers that need none have none.

Streams between units use ``valid``/``ready``: a beat moves on a rising edge
where both are 1; ``valid`` and the payload hold while ``ready`` is 0.
``ready`` may depend on ``valid`` of the same interface only through
registers (no combinational path from ``valid`` to ``ready`` inside one
unit is required, but a unit may drive ``ready`` combinationally from its
own state).

Pulses are one ``core_clk`` cycle long.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_lane_buffer0`` to ``u_lane_buffer3``
     - ``lane_buffer``
     - ``lane_clkN`` and ``core_clk``
   * - ``u_event_merge``
     - ``event_merge``
     - core
   * - ``u_slot_decode``
     - ``slot_decode``
     - core
   * - ``u_pixel_weight``
     - ``pixel_weight``, holding ``u_flux_table`` (``sram_1p_256x48``) and
       ``u_hit_count`` (``sram_2p_256x32``)
     - core
   * - ``u_flux_update``
     - ``flux_update``, holding ``u_log_table`` (``sram_1p_256x16``)
     - core
   * - ``u_slot_accumulate``
     - ``slot_accumulate``
     - core
   * - ``u_ring_bank_a``, ``u_ring_bank_b``
     - ``sram_2p_256x32`` (in ``dmap``)
     - core
   * - ``u_symbol_scorer``
     - ``symbol_scorer``, holding ``u_codebook0`` and ``u_codebook1``
       (``sram_1p_64x64``)
     - core
   * - ``u_llr_output``
     - ``llr_output``, holding ``u_llr_buffer`` (``sram_1p_256x64``)
     - core
   * - ``u_reg_port``
     - ``reg_port``
     - ``reg_clk`` and ``core_clk``
   * - ``u_control_regs``
     - ``control_regs``
     - core
   * - ``u_monitor_pipe``
     - ``monitor_pipe`` (registers ``stage1_q`` and ``stage2_q``)
     - core
   * - ``u_core_reset``
     - ``reset_sync``
     - core

Each SRAM wrapper holds one macro instance named ``u_sram``. The wrappers tie
``A_DLY`` and ``B_DLY`` to 1, every ``*_BIST_*`` input to 0 and every bit
mask ``*_BM`` to all ones. Their ports are ``clk``, ``enable``, ``write``,
``addr``, ``wdata`` and ``rdata`` (single port), and the same with ``a_``
and ``b_`` prefixes (two-port). ``rdata`` is valid in the cycle after a read
and must go straight into a register.

Wrappers
--------

``sync_2ff`` (parameter ``WIDTH``): ``clk``, ``rst_n``, ``d``, ``q``. Two
flip-flops per bit, named ``stage1_q`` and ``stage2_q``. ``stage1_q`` feeds
only ``stage2_q``.

``reset_sync`` (parameter ``ASYNC_ASSERT``): ``clk``, ``rst_n_in``,
``test_mode``, ``rst_n_out``. With ``ASYNC_ASSERT`` = 1 the two stages are
cleared asynchronously by ``rst_n_in`` (asynchronous assertion, synchronous
release); the clear is ``rst_n_in | test_mode``, so scan controls both
stages. With 0 it is a two-stage synchronizer of ``rst_n_in`` (both edges
synchronous); its flip-flops have no reset. ``rst_n_out`` is
``stage2_q | test_mode``.

``clock_gate``: ``clk``, ``enable``, ``test_mode``, ``gclk``. One
``sg13g2_slgcp_1`` (``GATE`` = ``enable``, ``SCE`` = ``test_mode``).

lane_buffer
-----------

Ports, lane side: ``lane_clk``, ``lane_rst_n`` (raw), ``lane_valid``,
``lane_data[31:0]``. Core side: ``core_clk``, ``core_rst_raw_n`` (raw
``core_rst_n``), ``rst_n`` (synchronized core reset), ``test_mode``,
``pop``, ``newest_clear``; outputs ``head_word[30:0]``, ``head_valid``,
``newest_time[23:0]``, ``newest_valid``, ``flush``, ``drop_pulse``,
``head_stale``.

The lane side resets through ``reset_sync`` (asynchronous assertion) on
``lane_clk`` from ``lane_rst_n & core_rst_raw_n``. It stores
``{marker, pixel, time}`` (31 bits, reserved bit left out) in 16 words, one
clock gate per word, and keeps a 5-bit binary and Gray write pointer. A word
that finds the buffer full is dropped and a 4-bit Gray drop counter
advances.

The core side learns of the lane reset through a ``sync_2ff`` of
``lane_rst_n & core_rst_raw_n`` (both edges synchronous): ``flush`` is 1
while that reset is seen. While ``flush`` is 1 the read pointer returns to
0, ``head_valid`` and ``newest_valid`` are 0, and the drop counter's
reference follows the synchronized value without pulsing. The write pointer
and drop counter reach the core side through ``sync_2ff``. A pointer that
jumps under the asynchronous lane reset can arrive one cycle before
``flush``, so every output that depends on a pointer passes one more
register and is masked with ``flush``.

``head_word`` and ``head_valid`` come from registers: the word at the next
read pointer is loaded every cycle until it is marked valid, once the
synchronized write pointer has passed it, and is then held until it is
popped. This keeps the 16-way word multiplexer off the merge's compare
path. ``head_word`` already holds a new word, stable, in the cycle before
``head_valid`` rises, and the merge relies on this. ``pop`` (only with
``head_valid``) advances the read pointer. Each word's clock-gate enable is
qualified by the lane reset, so no stored word changes while the core side
can read it. ``newest_time`` is the time field of the word at
``write pointer - 1``; ``newest_valid`` is 1 once a word has been written
since the last flush, and ``newest_clear`` from the merge sets it to 0 until
the next word. A new word shows as a change of the synchronized write
pointer's parity against the cycle before (``newest_parity_q``), because the
core clock is more than twice the lane clock and each write moves the
pointer by one. A word in the cycle of a clear wins. ``drop_pulse`` is 1
for one cycle for each step of the synchronized drop counter.

In the cycle that sees a step of the drop counter, the core side keeps the
synchronized write pointer, and ``head_stale`` is 1 while the read pointer
is below it. Every word below that pointer was written before the drop,
because the last write before a drop crosses no later than the drop count
(a lane clock period is longer than a core cycle plus the 5 ns bound on the
first stages). The word of the next lane clock edge after the drop can be
marked as well. The read pointer goes back to the lane side
through ``sync_2ff`` in Gray code, and it counts a valid word in the head
register as read, so the head register is a place outside the 16 words.

event_merge
-----------

Ports: ``clk``, ``rst_n``; per lane ``head_word[30:0]``, ``head_valid``,
``newest_time[23:0]``, ``newest_valid``, ``flush``, ``drop_pulse``,
``head_stale`` in, ``pop``, ``newest_clear`` out (as arrays ``[3:0]``); ``window[15:0]``, ``init_done`` in;
``ev_valid``, ``ev_ready`` in, ``ev_marker``, ``ev_pixel[7:0]``,
``ev_time[23:0]`` out (for a marker ``ev_pixel`` is ``{2'b00, epoch}``);
``marker_pulse``, ``discard_pulse`` (count of words discarded this cycle,
``[2:0]``), ``aligned[3:0]`` out.

Behaviour as in the interface specification (Merge and alignment). A lane is
made unaligned by ``flush``, by ``drop_pulse`` and while ``init_done`` is 0.
An unaligned lane pops one word a cycle. The merge keeps a two-entry head per
lane with the pairwise age bits of all entries held in registers, so only a
refill word is compared, against the eight entries. The lane to refill is
chosen one cycle ahead: lanes with an empty first entry first, then a winner
that leaves, then any lane with room, and with nothing else to do an aligned
lane without a word, so that its next word is loaded in the cycle it
arrives. For each pair of lanes the merge also keeps whether the head 0 of
one beats the buffer head word of the other, compared a cycle ahead, so an
aligned lane with empty head entries does not hold the winner back when a
presented head 0 beats its buffer head. An expired winner still waits
while another aligned lane has a buffered word that the winner does not
beat. Each lane out of flush gives a window limit, its newest time stamp
less ``window``. A head word has expired once, for some lane, it is not
newer than the limit and less than half the wrap older than the lane's
newest time stamp, which is exactly the window rule. The limit is a cycle
older than the time stamp, so a lane whose time stamp has moved by half the
wrap or more since its limit was formed counts for nothing in that cycle
(read from the top four bits of the difference).

In the cycle after a marker was issued, ``newest_clear`` is 1 for every
lane that is unaligned, which are the lanes that did not present it. The
lane's limit, its flag in the expiry and the floor's cover leave out the
cleared time stamp from that cycle on. An aligned lane without a time stamp
is not in the floor, so it holds the winner until the window passes.

A ``drop_pulse`` marks the lane's head entries stale (``entries_stale_q``)
until head 0 is empty. An unaligned lane discards its next word, a marker
too, while it is stale: head 0 with ``entries_stale_q``, or the buffer head
with ``head_stale``. The lane therefore aligns only at a marker written
after the drop. ``marker_pulse`` and ``discard_pulse`` come one cycle after the word they count. Wrap-aware
comparisons use the 24-bit rule of the interface specification.

slot_decode
-----------

Ports: ``clk``, ``rst_n``; ``ev_*`` stream in; out stream ``dv_valid``,
``dv_ready``, ``dv_marker``, ``dv_pixel[7:0]``, ``dv_symbol[14:0]``,
``dv_slot[5:0]``, ``dv_last_valid``, ``dv_last_symbol[14:0]``;
``late_pulse`` out.

Keeps the epoch start time of the last marker. For an event it gives the
symbol and slot. An event whose offset is 2\ :sup:`23` or more, or that
arrives before any marker, is dropped with ``late_pulse``. A two-entry input
buffer gives ``ev_ready`` from a register. For a marker, ``dv_symbol`` and
``dv_slot`` are 0. For a marker,
``dv_last_valid`` is 1 when an epoch was open and the marker's offset in it
is between 1 and 2\ :sup:`23` - 1, and ``dv_last_symbol`` is then ``(offset -
1) div 320``.

pixel_weight
------------

Ports: ``clk``, ``rst_n``; ``dv_*`` stream in; out stream ``wt_valid``,
``wt_ready``, ``wt_marker``, ``wt_symbol[14:0]``, ``wt_slot[5:0]``,
``wt_weight[15:0]``, ``wt_last_valid``, ``wt_last_symbol[14:0]``; operation
port from ``flux_update``: ``op_valid``, ``op_ready`` out, ``op_kind[2:0]``,
``op_pixel[7:0]``, ``op_flux[47:0]``; response ``rsp_valid``,
``rsp_data[47:0]`` out.

Each event reads its pixel's flux word (weight) and reads, increments and
writes its hit counts (port A reads, port B writes, forwarding for a pixel
still in flight). Operations take cycles in which no event enters:

.. list-table::
   :header-rows: 1

   * - ``op_kind``
     - Operation
     - Response
   * - 0
     - write ``op_flux`` to the flux word and clear the hit counts
     - none
   * - 1
     - read and clear the hit counts
     - the old hit-count word
   * - 2
     - write ``op_flux`` to the flux word
     - none
   * - 3
     - read the flux word
     - the flux word
   * - 4
     - read the hit counts
     - the hit-count word

Responses come back in operation order.

flux_update
-----------

Ports: ``clk``, ``rst_n``; ``op_*`` out and ``rsp_*`` in (to
``pixel_weight``); ``sweep_start``, ``init_start`` (pulses), ``weight_init[15:0]``
in; ``init_done``, ``sweep_busy`` out; table port ``tbl_req``,
``tbl_write``, ``tbl_select[2:0]``, ``tbl_addr[7:0]``, ``tbl_wdata[63:0]``
in, ``tbl_ack`` (pulse), ``tbl_rdata[63:0]`` out, serving selects 2, 3 and
4.

Runs the initialization sweep (operation 0 for pixels 0 to 255) after reset
and on ``init_start``, and the update sweep on ``sweep_start``: operation 1
for each pixel, a sequential divider, a log-table read, and operation 2
with the new flux word. ``init_done`` rises after the first initialization
sweep and stays 1.

slot_accumulate
---------------

Ports: ``clk``, ``rst_n``, ``test_mode``; ``wt_*`` stream in; ``cb_select`` in; ring write
port to both banks: ``ring_a_enable``, ``ring_b_enable``, ``ring_addr[7:0]``,
``ring_wdata[31:0]`` out (drives port B of ``u_ring_bank_a`` or
``u_ring_bank_b``); completion queue ``cq_valid``, ``cq_ready`` in,
``cq_run``, ``cq_count[23:0]``, ``cq_mask[19:0]``, ``cq_tag`` out;
``slot_free`` in (pulse from the scorer); ``tag_open``, ``tag_open_sel``
out (pulse and codebook of a symbol that took its first event);
``late_pulse`` out.

Holds the open symbol's 40 metrics (16 bits, saturating) in flip-flops and
writes each updated word (two metrics, ``{m[2j+1], m[2j]}``) through to the
ring. A symbol takes a ring slot at its first event; slots are taken in
order by a running 5-bit count modulo 24, and the stream stalls while 24
slots are in use or fewer than three queue entries are free. The queue has
32 entries. Slot ``r`` is in bank ``r mod 2``
at addresses ``(r div 2) * 20`` to ``+ 19``. Words 0 to 15 hold the pulse
slots, words 16 to 19 the guard slots. If no slot is free the stream stalls.

The completion queue holds symbol entries (``cq_run`` = 0: written-word
mask, codebook tag) and run entries (``cq_run`` = 1: number of consecutive
empty symbols, 1 to 2\ :sup:`24` - 1). Ring slots follow symbol entries in
order, so the queue does not carry them. Empty symbols that complete while
the queue's last entry is a run not yet taken are added to it.

symbol_scorer
-------------

Ports: ``clk``, ``rst_n``, ``test_mode``; completion queue in; ring read port on both
banks: ``ring_a_read``, ``ring_b_read``, ``ring_addr[7:0]`` out,
``ring_a_rdata[31:0]``, ``ring_b_rdata[31:0]`` in (port A); ``slot_free``,
``tag_done``, ``tag_done_sel`` out; ``llr_shift[3:0]`` in; codebook access
``cb_req``, ``cb_write``, ``cb_select``, ``cb_addr[5:0]``,
``cb_wdata[63:0]`` in, ``cb_ack`` (pulse), ``cb_rdata[63:0]`` out; LLR
stream ``lw_valid``, ``lw_ready`` in, ``lw_data[63:0]``; ``guard_sum[15:0]``,
``symbol_cycles[15:0]``, ``llr_latency[15:0]`` out, ``perf_clear`` in.

Reads a symbol's 16 pulse words into a 512-bit staging register (a word not
in the mask reads as zero), moves it into the 512-bit evaluation register,
and evaluates ``P`` codewords a cycle while the next symbol is read out. The
four guard words are read straight after the 16 pulse words, which on an
idle scorer is after the transfer. The slot is freed with the 20th read, and
the accumulator's first write into a reused slot comes at least two cycles
later. Nine pipeline stages follow the transfer: read request, codebook
address, macro, gather, pair sums, winner select, running maxima,
difference, and shift with limit. Runs go straight into a four-entry output
queue in job order, so a run never overtakes a symbol. A run entry writes
one LLR-buffer word ``{8'h80, 32'h0, count[23:0]}``.

The issue logic registers each group's read request (``read_request_q``,
one bit per codebook) together with its group address (``a_group_q``)
before either reaches the codebooks. Each codebook has its own enable, write
and address registers, which are placed beside the macro and are loaded only
from that request and the access registers. The long route from the issue
logic to the macros then runs between two flip-flops with little logic.

``control_regs`` refuses a codebook access while a symbol of that codebook
is outstanding, so ``cb_req`` only comes for a codebook that the scorer is
not reading. The access takes the first cycle in which the registered read
request leaves its codebook free, so it still yields to a scorer read, and
``cb_ack`` follows three cycles later.

llr_output
----------

Ports: ``clk``, ``rst_n``, ``core_rst_raw_n``, ``test_mode``; ``lw_*``
stream in; ``llr_valid``, ``llr_ready``, ``llr_data[63:0]``.

Keeps the LLR buffer as a 256-entry FIFO, prefetches into a two-entry skid
register, and expands a run word into ``count`` zero words. ``llr_valid``
comes from a flip-flop of its own, ``port_valid_q``, which follows the
output word's valid bit. ``rst_n`` and the reset synchronizer
``u_port_reset`` (asynchronous assertion from ``core_rst_raw_n``) clear it
asynchronously, so the port drops as soon as the raw reset falls.

reg_port
--------

Ports: ``reg_clk``, ``reg_rst_n`` (raw), ``core_rst_raw_n`` (raw),
``test_mode``, ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,
``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``; core side
``core_clk``, ``rst_n``, ``core_req`` (level), ``core_we``,
``core_addr[7:0]``, ``core_wdata[15:0]`` out, ``core_ack`` (level),
``core_rdata[15:0]`` in, ``reg_reset_seen`` out (core domain).

The ``reg_clk`` side samples the port, raises a request level that crosses
to ``core_clk`` through ``sync_2ff`` with the address and data held, and
waits for the acknowledge level back through ``sync_2ff``. It holds the
read data and aborts a transfer on a core reset as the interface
specification says. ``reg_ack`` is the flip-flop ``ack_q``, which the
port reset and the core-running synchronizer ``u_core_running`` clear
asynchronously, so it drops as soon as the core enters reset. Every state
bit and the start of a transfer take ``core_running_q`` instead, a
flip-flop on ``reg_clk`` behind ``u_core_running``, which has a whole cycle
to settle when the reset falls near an edge. ``ack_q`` is set only while
``core_running_q`` is 1.

The held direction, address and write data cross into ``core_clk`` capture
registers (``capture_we_q``, ``capture_addr_q``, ``capture_wdata_q``, which
drive ``core_we``, ``core_addr`` and ``core_wdata``) beside the request
synchronizer ``u_req_sync``. They load only while the synchronized request
is high, when the held fields have been stable for at least one core cycle,
and they are the only core flip-flops that the held fields reach. The
constraints bound this crossing by a maximum delay of 5.0 ns, and sign-off
verifies it as a qualified crossing.

control_regs
------------

Ports: ``clk``, ``rst_n``; the ``core_*`` handshake from ``reg_port``; every
configuration output (``cb_select``, ``window``, ``llr_shift``,
``update_interval``, ``weight_init``), the command pulses, the status and
counter inputs, and the table-access requests to ``flux_update`` and
``symbol_scorer``. Counts outstanding symbols per codebook from
``tag_open`` and ``tag_done`` to refuse codebook accesses. Counts markers
for ``UPDATE_INTERVAL``.

The request is delayed by one cycle, so a transfer starts in the cycle
after the captured fields from ``reg_port`` are valid. ``control_regs``
uses those fields directly and holds no copy of them.

monitor_pipe
------------

Ports: ``clk``, ``mon_in[143:0]``, ``mon_out[143:0]``. Two registers
without reset, ``stage1_q`` and ``stage2_q``.
