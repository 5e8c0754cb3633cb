Ledsham-DMAP interface
======================

Ledsham-DMAP turns photon events from a 256-pixel counting array into bit
log-likelihood ratios (LLRs) for the code decoder. This document specifies
what is seen at the ports and through the registers, fully enough to verify
the block from its pins. The structure behind it is described in the plan.

All multi-bit values are unsigned unless stated. ``sat16(x)`` is ``min(x,
65535)``. ``a mod b`` is the non-negative remainder. Times are in time units
(eighths of a slot) unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - own
     - Core clock, 137.5 MHz (7.272 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     - own
     - Lane clocks from the front-end CDRs, 62.5 MHz +/-300 ppm
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - in
     - 1
     - async
     - Lane resets, active low
   * - ``lane_valid0`` to ``lane_valid3``
     - in
     - 1
     - ``lane_clkN``
     - Event word valid
   * - ``lane_data0`` to ``lane_data3``
     - in
     - 32
     - ``lane_clkN``
     - Event word
   * - ``reg_clk``
     - in
     - 1
     - own
     - Housekeeping clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Transfer request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Transfer acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high
   * - ``llr_valid``
     - out
     - 1
     - ``core_clk``
     - LLR word valid
   * - ``llr_ready``
     - in
     - 1
     - ``core_clk``
     - Decoder ready
   * - ``llr_data``
     - out
     - 64
     - ``core_clk``
     - LLR word
   * - ``mon_in``
     - in
     - 144
     - ``core_clk``
     - Raw-event monitor bus from the front end
   * - ``mon_out``
     - out
     - 144
     - ``core_clk``
     - ``mon_in`` delayed by exactly two ``core_clk`` cycles
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test: opens every clock gate and holds every reset inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 17
     - chain clock
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - chain clock
     - Scan chain outputs

``test_mode`` and ``scan_en`` must be 0 in functional operation. The scan
ports are tied off in the RTL (``scan_out`` is 0) and are connected when the
chains are stitched.

Event words
-----------

A lane word is accepted on each rising edge of its lane clock at which
``lane_validN`` is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Event word (``marker`` = 0)
     - Marker word (``marker`` = 1)
   * - 31
     - ``marker`` = 0
     - ``marker`` = 1
   * - 30
     - reserved, ignored
     - reserved, ignored
   * - 29:24
     - ``pixel``, 0 to 63 within the lane
     - ``epoch``, the epoch sequence number
   * - 23:0
     - ``time``, the photon's arrival time
     - ``time``, the epoch start time

The global pixel number is ``{lane, pixel}`` (0 to 255). Time stamps wrap
at 2\ :sup:`24`. Time ``a`` is older than time ``b`` when ``(b - a) mod
2^24`` lies in 1 to 2\ :sup:`23` - 1. Within one lane, words must arrive in
time order, each marker after every event of the epoch before it. A word
may reach the pins up to 267 ns (8 words at 30 M events/s) and one lane
clock period after a word of the same time stamp on another lane. A larger
lag can overflow a lane buffer.

A symbol is 320 time units long and holds 40 slots of 8 time units. Slots 0
to 31 are pulse slots, and slots 32 to 39 are the inter-symbol guard. An
event at time ``t`` in the epoch that started at ``s`` has the offset ``d =
(t - s) mod 2^24``. When ``d`` is below 2\ :sup:`23`, it belongs to symbol
``d div 320`` of the epoch and to slot ``(d mod 320) div 8``. An event whose
offset is 2\ :sup:`23` or more lies before its epoch's start, and is dropped
and counted as late, without counting in the hit counts. An epoch can
therefore last at most 26,214 symbols, and the front end must send each
marker 0 to 2\ :sup:`23` - 1 time units after the one before, and at least
two lane clock periods (32 ns) after it on the same lane. Markers on
successive lane clock edges can overflow the lane buffers. Against a
later marker, the time stamp of a lane that has been silent since the marker
before counts as newer, so the later marker can leave at once without the
lanes that would present it within ``WINDOW``, and their events from the
last ``WINDOW`` units of the old epoch are then discarded. An event at
exactly a marker's time counts in the epoch before that marker, so the front
end must not send one on a lane whose marker may be lost.

The epoch sequence number counts modulo 64. Epoch ``e`` is newer than epoch
``c`` when ``(e - c) mod 64`` lies in 1 to 31.

Normal operation
----------------

Events of the four lanes are merged in time order, weighted by their pixel's
weight, and summed into the 40 slot metrics of their symbol. When a symbol
is complete, its 32 pulse metrics are scored against the active codebook of
256 two-pulse patterns, and one LLR word leaves on ``llr_data``. Every
symbol from the first epoch marker on gives exactly one LLR word, in order,
including symbols that received no event.

Merge and alignment
~~~~~~~~~~~~~~~~~~~

Each lane is either aligned or unaligned. Words of an unaligned lane are
discarded and counted (``DISCARD_COUNT``) until the lane aligns at a marker.
An unaligned lane aligns at a marker word whose epoch is newer than the
merge's current epoch, or equals it. At a marker of a newer epoch, the lane
joins the barrier of that epoch (below). At a marker equal to the current
epoch, the marker is consumed without being issued again, and the lane's
following event words that are older than the last event issued by the
merge are discarded and counted. Before the first marker has been issued
after a reset, any marker aligns a lane.

Among the aligned lanes that present a word, the oldest word is the winner.
Ties go to an event word before a marker word, then to the lowest lane. The
winner leaves when every other aligned lane either presents a word or has a
newest time stamp that is not older than the winner, or when the winner is at
least ``WINDOW`` time units older than the newest time stamp of any lane.
Because each lane's words arrive in time order, an aligned lane whose newest
time stamp is not older than the winner can send no older word. The
newest time stamp of a lane is that of the last word written into its buffer
since the lane was last flushed, whether or not the merge has read it yet,
and whether or not the lane is aligned. A lane in reset has none, and a
marker that is issued while a lane out of reset does not present it clears
the lane's newest time stamp. Such a lane has none until its next word is
written into its buffer.

The clear keeps the window rule valid for a lane that stays out of reset and
silent for any length of time, for example a quadrant off the spot, as long
as the markers keep the spacing above. A time stamp that counts then belongs
to a lane that presented the current epoch's marker, or to a word written
since that marker was issued, so a silent lane's time stamp never outlives
the epoch after its last word. An aligned lane without a time stamp holds
the winner until the window passes, like a lane whose newest time stamp is
older.

A marker word that wins leaves only together with the same marker of every
other lane that is not in reset, aligned or not: it waits until each such
lane presents the marker of that epoch (an unaligned lane aligns when it
does), and one marker is then issued and the current epoch becomes that
marker's epoch. If instead the marker is ``WINDOW`` or more older than the
newest time stamp of any lane, the marker is issued with the lanes that
present it, and every other aligned lane becomes unaligned. Waiting for the
unaligned lanes too lets every lane start together at the first marker after
a reset, whatever their offsets, and lets a lane that has recovered from an
overflow rejoin at the next marker.

A lane becomes unaligned when it leaves reset, when a marker is issued
without it, and when its buffer drops a word (overflow). After the core reset
every lane is unaligned until the initialization sweep has ended.

After an overflow the lane aligns only at a marker that its buffer accepted
after the dropped word. The merge learns of the drop within six
``core_clk`` cycles of the lane clock edge at which the word was dropped,
and the lane's bit of ``STATUS.aligned`` is 0 from then on until it aligns
again. Until then the lane's words are issued as usual. From then on every
word that the lane accepted before the drop is discarded and counted,
markers included. The word accepted at the first lane clock edge after the
drop may be discarded too, even a marker, and the lane then aligns at a
later marker.

Symbols
~~~~~~~

The first marker issued after the core reset opens symbol 0 of its epoch.
Each event goes to its symbol. An event of a later symbol than the open one
completes the open symbol and every symbol between them; these give empty
LLR words. An event of an earlier symbol is dropped and counted as late. A
marker completes the open symbol and every symbol of the old epoch up to the
one that contains the time ``marker time - 1``, and then opens symbol 0 of
the new epoch. A marker whose offset in the old epoch is 0 or 2\ :sup:`23`
or more completes only the open symbol. An event of an already completed
symbol has passed the weighting, so it counts in the hit counts although it
is dropped and counted as late.

Each completed symbol that received at least one event is scored. A
completed symbol that received none gives the empty LLR word, which is zero.

The codebook select (``CONTROL.cb_select``) is sampled when a symbol takes
its first event and stays with that symbol. A change of the select applies
to the symbols whose first event is merged after the acknowledge, and may
apply to those whose first event is merged while the write is in progress.

Weights and slot metrics
~~~~~~~~~~~~~~~~~~~~~~~~

Each event adds the weight of its pixel to its slot's metric. Metrics are 16
bits and saturate at 65535. Weights are unsigned 16-bit values, read from the
weight field of the pixel's flux-table word. Because every weight is
non-negative, a metric equals ``sat16`` of the sum of its events' weights,
whatever order they arrive in.

Each event also counts in the pixel's hit counts: an event in slots 0 to 31
adds 1 to the pulse count, and an event in slots 32 to 39 adds 1 to the
guard count. Both counts saturate at 65535.

Scoring
~~~~~~~

A scored symbol has the pulse metrics ``m[0]`` to ``m[31]``. Codeword ``i``
(0 to 255) of the codebook tagged on the symbol names two slots ``a(i)`` and
``b(i)``. Its pattern metric is ``p(i) = m[a(i)] + m[b(i)]`` (17 bits). For
each data bit ``k`` (0 to 7):

* ``M0(k)`` is the largest ``p(i)`` over the codewords whose bit ``k`` of
  ``i`` is 0, and ``M1(k)`` the largest over those whose bit ``k`` is 1;
* ``L(k) = (M0(k) - M1(k)) >> LLR_SHIFT``, an arithmetic shift (rounding
  towards minus infinity);
* the LLR is ``L(k)`` limited to -127 to +127, in two's complement.

A positive LLR favours a data bit of 0. The LLR of bit ``k`` is
``llr_data[8k+7:8k]``. The LLR byte value 0x80 (-128) never occurs.

The guard sum of a scored symbol is ``sat16`` of the sum of its eight guard
metrics ``m[32]`` to ``m[39]``. ``GUARD_SUM`` is updated when a symbol's
guard words have been read, which under a backlog can be before its LLR word
is written. Once the scorer is idle it holds the guard sum of the last
symbol scored.

Codebook word format
~~~~~~~~~~~~~~~~~~~~

A codebook has 64 words of 64 bits. With ``P = CODEWORDS_PER_CYCLE`` (4, 5
or 6), word ``w`` holds the codewords ``i = P * w + j`` for ``j = 0`` to
``P - 1``. Field ``j`` occupies bits ``10j + 9`` down to ``10j``:
``a(i)`` in bits ``10j + 4:10j`` and ``b(i)`` in bits ``10j + 9:10j + 5``.
Words from ``ceil(256 / P)`` on, fields of codewords above 255, and bits
above ``10P - 1`` are ignored.

.. list-table::
   :header-rows: 1

   * - P
     - Words used
     - Last word holds
   * - 4
     - 64
     - codewords 252 to 255
   * - 5
     - 52
     - codeword 255 in field 0
   * - 6
     - 43
     - codewords 252 to 255 in fields 0 to 3

The bench and the reference model read the value of P from the ``ID``
register.

LLR output
~~~~~~~~~~

``llr_data`` and ``llr_valid`` follow the usual valid/ready rule: a word
moves on each rising edge of ``core_clk`` at which both ``llr_valid`` and
``llr_ready`` are 1. While ``llr_valid`` is 1 and ``llr_ready`` is 0, the
word and ``llr_valid`` hold. ``llr_ready`` may stay low for any time: the
LLR buffer (256 entries), the completion queue and the metric ring (24
symbols) then fill, and after them the lane buffers, which then overflow.

Inside the LLR buffer a run of consecutive empty symbols takes one entry,
so that scoring goes on while a long run leaves the port. This is not
visible at the port, where each empty symbol gives one zero word.

Update engine
~~~~~~~~~~~~~

The flux table holds for each pixel a 48-bit word: ``signal`` (bits 47:32),
``background`` (31:16) and ``weight`` (15:0). The hit counts hold ``pulse``
(bits 31:16) and ``guard`` (15:0).

An update sweep visits pixels 0 to 255 in order. For each it reads the hit
counts, clears them, and writes the flux word:

* ``background = sat16(4 * guard)``;
* ``signal = pulse - background`` if ``pulse > background``, else 0;
* ``r = min(255, (16 * signal) div (background + 1))``;
* ``weight = LOG_TABLE[r]``.

A sweep starts on a write of 1 to ``UPDATE_CMD.sweep``, and at every
``UPDATE_INTERVAL``-th marker issued by the merge when ``UPDATE_INTERVAL``
is not 0. The marker count restarts at 0 on the core reset and on every
write to ``UPDATE_INTERVAL``; a sweep started by command does not restart
it. A start request during a sweep is ignored. ``STATUS.sweep_busy`` is 1
while an update or initialization sweep runs. A sweep takes 7,170
``core_clk`` cycles (28 a pixel) when no event and no table access meets it,
and at most 40 cycles a pixel while events leave free cycles.

After the core reset an initialization sweep writes every flux word to
``{signal = 0, background = 0, weight = WEIGHT_INIT}`` and clears every hit
count, before any lane can align. A write of 1 to ``UPDATE_CMD.init`` runs
it again. ``STATUS.init_done`` is 1 once the first initialization sweep has
ended.

Register port
-------------

Four-phase protocol
~~~~~~~~~~~~~~~~~~~

1. The master sets ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and then raises ``reg_req``. They must hold until
   ``reg_ack`` is 1.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1. For a write, the write has
   taken effect in the core when ``reg_ack`` rises.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may start the next transfer on
   any later edge.

All signals are sampled on the rising edge of ``reg_clk``. The edge that
first samples ``reg_req`` at 1 is edge 0, and edge n is the n-th edge after
it. ``reg_ack`` rises at the edge in the table below, and falls at the third
edge after the one that first samples ``reg_req`` at 0. A synchronizer that
resolves late can add one cycle to either.

.. list-table::
   :header-rows: 1

   * - Access
     - ``reg_ack`` rises at edge
   * - register, unlisted address, refused codebook access, codebook entry
       above 63, ``TABLE_SELECT`` 5 to 7
     - 3
   * - codebook, log table
     - 4
   * - write to the flux table or hit counts
     - 3 or 4, by the phase of ``core_clk`` against ``reg_clk``
   * - read of the flux table or hit counts
     - 4, or 5 during an update sweep. It also waits for the rest of an
       initialization sweep (up to 258 ``core_clk`` cycles) and for every
       cycle in which the merge passes a word to the weighting.

Writes to read-only registers and to unlisted addresses are ignored, and
reads of unlisted addresses return 0; both are acknowledged.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0xD0 in 15:8, P in 3:0
     - Block identifier and ``CODEWORDS_PER_CYCLE``
   * - 0x01
     - ``STATUS``
     - R
     - 0
     - see below
   * - 0x02
     - ``STATUS_CLEAR``
     - W
     - --
     - write 1 to bit 8 to 12 or 14 to clear that sticky bit
   * - 0x03
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``cb_select``: codebook for newly opened symbols
   * - 0x04
     - ``WINDOW``
     - RW
     - 208, 256 or 320
     - merge window ``WINDOW`` in time units; the reset value is 208 at
       P = 4, 256 at P = 5 and 320 at P = 6 (307 to 317 ns at the sustained
       symbol rate)
   * - 0x05
     - ``LLR_SHIFT``
     - RW
     - 4
     - bits 3:0, right shift of the LLR difference. A write applies to the
       LLR words formed after the write; a symbol in the scorer during the
       write may take either.
   * - 0x06
     - ``UPDATE_INTERVAL``
     - RW
     - 0
     - markers between automatic sweeps, 0 for none
   * - 0x07
     - ``WEIGHT_INIT``
     - RW
     - 0x0100
     - weight written by the initialization sweep
   * - 0x08
     - ``UPDATE_CMD``
     - W
     - --
     - bit 0 ``sweep``, bit 1 ``init``: write 1 to start. With both set,
       only the initialization sweep starts.
   * - 0x10 to 0x13
     - ``OVERFLOW_COUNT0`` to ``3``
     - R
     - 0
     - words dropped by a full lane buffer, per lane, saturating
   * - 0x14
     - ``DISCARD_COUNT``
     - R
     - 0
     - words discarded by the merge, all lanes, saturating
   * - 0x15
     - ``LATE_COUNT``
     - R
     - 0
     - events dropped as late, saturating
   * - 0x16
     - ``GUARD_SUM``
     - R
     - 0
     - guard sum of the last scored symbol
   * - 0x17
     - ``SYMBOL_CYCLES``
     - R
     - 0
     - largest scorer interval seen (below)
   * - 0x18
     - ``LLR_LATENCY``
     - R
     - 0
     - largest completion-to-LLR latency seen (below)
   * - 0x19
     - ``PERF_CLEAR``
     - W
     - --
     - any write clears ``SYMBOL_CYCLES`` and ``LLR_LATENCY``
   * - 0x20
     - ``TABLE_SELECT``
     - RW
     - 0
     - bits 2:0: 0 codebook 0, 1 codebook 1, 2 log table, 3 flux table,
       4 hit counts. With 5 to 7 an access reaches no table, a read gives
       0 and ``TABLE_ADDR`` still steps.
   * - 0x21
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 7:0, entry address
   * - 0x22 to 0x25
     - ``TABLE_DATA0`` to ``3``
     - RW
     - 0
     - entry bits 15:0, 31:16, 47:32, 63:48
   * - 0x26
     - ``TABLE_CMD``
     - W
     - --
     - bit 0 write, bit 1 read: write 1 to perform. With both set, the
       write is performed.

``STATUS`` bits: 0 ``init_done``; 1 ``sweep_busy``; 7:4 ``aligned``, one
per lane; 11:8 ``overflow``, sticky, one per lane; 12 ``cb_refused``,
sticky; 13 ``reg_aborted``, sticky, cleared when ``STATUS`` is read; 14
``late``, sticky. All counters are 16 bits and stop at 65535.

Bits not listed of ``CONTROL``, ``LLR_SHIFT``, ``TABLE_SELECT`` and
``TABLE_ADDR`` read as 0, and writes to them are ignored. A read of a
write-only register returns 0 and has no effect.

Counters and status bits keep their values through lane and register port
resets, and are cleared by the core reset.

Table access
~~~~~~~~~~~~

A write of 1 to ``TABLE_CMD`` bit 0 writes ``TABLE_DATA0`` to ``3`` (as
many low bits as the entry has) into entry ``TABLE_ADDR`` of the selected
table. A write of 1 to bit 1 reads that entry into ``TABLE_DATA0`` to ``3``,
zero-extended. After either, ``TABLE_ADDR`` increases by 1 (modulo 256).
The transfer is acknowledged after the access has completed. A read of a
codebook entry returns the word as written. Entry addresses above 63 of a
codebook are ignored by writes and read as 0. The flux table and hit counts
are read-only here; a write to them is ignored.

A codebook write or read is refused while any symbol tagged with that
codebook is outstanding: open with at least one event, waiting in the
completion queue, or being scored. A refused access changes neither the
table nor ``TABLE_ADDR``, sets ``STATUS.cb_refused``, and is acknowledged
normally. To load a codebook while traffic runs, switch ``cb_select`` to the
other codebook, wait until the refused bit stays clear, and load it.

Where two requests meet
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Event hit-count update and the update engine's read-and-clear of the
       same pixel
     - Both go through one pipeline in issue order. An event counts in the
       interval before the clear or the one after it; which one is free. No
       count is lost or counted twice.
   * - Event weight read and the update engine's flux write of the same
       pixel
     - The event gets the old or the new weight; the order is free.
   * - Register read of the flux table or hit counts against events and
       sweeps
     - The value is that of some moment during the access; the order is
       free. With no traffic and no sweep the value is exact.
   * - Codebook load through the register port against scoring
     - Refused while a symbol tagged with that codebook is outstanding
       (above). Otherwise the write takes effect before any later symbol
       tagged with that codebook is scored.
   * - Log-table write or read against a sweep
     - The access waits for a free cycle of the update engine. A sweep
       that is running may use the old or the new entry; the order is free.
   * - Sweep start against a running sweep
     - The new request is ignored.
   * - ``UPDATE_CMD.init`` during traffic
     - Hit counts are cleared and weights set to ``WEIGHT_INIT`` pixel by
       pixel; events in flight get the old or the new weight.

Performance registers
~~~~~~~~~~~~~~~~~~~~~

A scored symbol becomes ready for scoring in the cycle in which the
completion queue presents it to the scorer, or in the cycle in which the
scorer wrote the previous symbol's LLR word, whichever is later.
``LLR_LATENCY`` holds the largest number of ``core_clk`` cycles from that
cycle to the write of the symbol's LLR word into the LLR buffer.
``SYMBOL_CYCLES`` holds the largest number of cycles between the LLR-buffer
writes of two successive scored symbols, counted only when the second was
presented to the scorer before the first became ready for scoring. With a
backlog it equals ``ceil(256 / P)``. Both ignore empty symbols, and
neither counts the cycles in which an LLR word waits for space in a full LLR
buffer, since those belong to the decoder. ``SYMBOL_CYCLES`` also leaves
out the intervals from such a wait until five scored symbols later, because
the scorer's four-word output queue stops the scorer during the wait and it
then restarts with an empty pipeline. The write
counts in the cycle in which the word is presented to the LLR buffer.

To check these at the ports, send the completing word while every other
aligned lane already presents a newer word. The completion queue then
presents the completed symbol at the 16th ``core_clk`` edge after the
``lane_clkN`` edge that takes the completing word, the first ``core_clk``
edge after it being the first. With an idle scorer and ``llr_ready`` at 1
at P = 4, its LLR word appears on ``llr_data`` at the 112th edge when the
completing word belongs to the next symbol, and at the 113th when it belongs
to a later one. In the second case the empty symbols between reach the LLR
buffer as one run entry in the cycle after the scored symbol's word, and a
write to the buffer goes before a read. A synchronizer that resolves late
can add one cycle.

Resets
------

Each reset is active low, is asserted asynchronously, and must last at least
the time in the table. Each domain learns of another domain's reset through a
synchronizer on its own clock. The clocks of the domains concerned must run
during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Survives
   * - ``core_rst_n``
     - 200 ns
     - all core logic and registers, every lane buffer (both sides), the
       completion queue, ring, scorer and LLR buffer state; then runs the
       initialization sweep
     - codebooks, log table (contents are never disturbed: the core domain's
       reset is synchronized to ``core_clk`` on assertion and release)
   * - ``lane_rst_nN``
     - 64 ns
     - lane N's buffer (both sides); lane N becomes unaligned; up to two
       words that the merge has already taken from the buffer are discarded
       and counted in ``DISCARD_COUNT``
     - everything else, including ``OVERFLOW_COUNTN``
   * - ``reg_rst_n``
     - 200 ns
     - the register port's ``reg_clk`` side and any half-done transfer
     - all core registers and tables

While a reset is asserted, and until the logic behind a port has left reset,
the port accepts no transfer:

* lane words arriving while lane N's buffer is held in reset (by
  ``lane_rst_nN`` or ``core_rst_n``) are dropped. They are not counted,
  because the counters of that lane are either in reset or unaware of
  them. A word that a full buffer drops less than about two core cycles
  before a lane reset can go uncounted too, because the reset clears the
  lane side's drop counter before its step has crossed;
* ``reg_ack`` stays low during ``reg_rst_n``, and during ``core_rst_n``;
* ``llr_valid`` is 0 while ``core_rst_n`` is 0 (cleared by the raw reset) and
  until the core has left reset.

A core reset during a register transfer that was already passed to the core
ends that transfer without performing it again: the ``reg_clk`` side
withdraws the request, and once the core has left reset it completes the
transfer with ``reg_ack`` and ``reg_rdata`` = 0 and sets
``STATUS.reg_aborted``. A write may or may not have taken effect before the
reset; it never takes effect twice. The ``reg_clk`` side learns of the core
reset through a flip-flop of its own, one or two ``reg_clk`` edges after
``reg_ack`` has been cleared, so:

* a request that rises within those edges is passed to the core and then
  completed as aborted once the core has left reset;
* when the core reset clears a raised ``reg_ack``, the transfer is complete
  if the master lowers ``reg_req`` before the core runs again. A master that
  still holds ``reg_req`` then gets the transfer completed as aborted.

After the core reset ends, the lanes stay unaligned until the initialization
sweep has ended (at most 2,000 ``core_clk`` cycles), and then align at the
next marker.

Lane N writes every word from the third rising edge of ``lane_clkN`` after
``lane_rst_nN`` and ``core_rst_n`` are both high. The register port starts a
transfer at the fourth rising edge of ``reg_clk`` after ``reg_rst_n`` or
``core_rst_n`` rises, at the earliest, and a request raised before that edge
is taken there. Here the first rising edge after the release counts as the
first, and a release inside the recovery time of an edge can add one.

Scan test
---------

With ``test_mode`` = 1 every clock gate is open and every reset input is held
inactive inside the block. Every flip-flop is a scan flip-flop, and each chain
lies inside one clock domain. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]`` and shifts on the rising edge of its clock while ``scan_en``
is 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
   * - 4
     - ``reg_clk``
   * - 5 to 16
     - ``core_clk``

The lengths of the chains are listed in the integration notes.
