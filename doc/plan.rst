Ledsham-DMAP plan
=================

Ledsham-DMAP is the multipulse PPM slot demapper of an optical ground
receiver ASIC. It takes photon events from a 256-pixel counting array on
four lanes, merges them in time order, weights each event by its pixel's
log-likelihood weight, accumulates slot metrics per symbol, and scores each
symbol against a codebook of 256 two-of-32 pulse patterns. For every symbol
it gives the code decoder one 64-bit word of eight max-log bit LLRs.

The block is one flat level in IHP SG13G2 with eight SRAM macros, about
47,000 logic cells, a 137.5 MHz core clock, four lane clocks and a register port
clock. What is visible at the ports is specified in the interface
specification; the units and their ports are described in the unit
description. This plan gives the structure, the sizes and margins, the
clocking and the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Rate
   * - Elastic buffer per lane, crossing to ``core_clk``
     - ``lane_buffer`` x4
     - one word per lane clock
   * - Sorted four-way merge with epoch alignment
     - ``event_merge``
     - one event per core cycle
   * - Symbol and slot from the epoch offset
     - ``slot_decode``
     - one event per core cycle
   * - Pixel weight and hit counts
     - ``pixel_weight``, ``flux_update``
     - one event per core cycle
   * - Slot metrics of the open symbol, ring write-through, completion queue
     - ``slot_accumulate``
     - one event per core cycle
   * - Codeword scoring and LLRs
     - ``symbol_scorer``
     - one symbol per ``ceil(256 / P)`` cycles (64 at P = 4)
   * - LLR buffer and decoder port
     - ``llr_output``
     - one word per core cycle
   * - Registers and table access
     - ``reg_port``, ``control_regs``
     - one transfer per about twelve ``reg_clk`` cycles
   * - Monitor bus pass-through
     - ``monitor_pipe``
     - 144 bits per core cycle

Sizes and margins
-----------------

The scorer evaluates ``P = CODEWORDS_PER_CYCLE`` codewords a cycle, so a
symbol takes ``ceil(256 / P)`` core cycles. The first synthesis counted the
cells for each value of P (see the run record of the first synthesis), and P
= 4 came nearest the 32,000 cells of the first estimate. The planned size is
the design at P = 4: 46,765 cells without the buffers that ABC inserts and
the floorplan removes, of which 9,229 are flip-flops (49,680 cells with the
2,915 ABC buffers, synthesis of commit 8a7fb1b). The synthesized
netlist must stay within 1.5 times the locked 64,000 cells. The flip-flops
are counted by instance name in the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
   * - ``symbol_scorer``
     - 2,613
   * - ``lane_buffer`` x4
     - 2,504
   * - ``slot_accumulate``
     - 1,700
   * - ``event_merge``
     - 517
   * - ``pixel_weight``
     - 500
   * - ``llr_output``
     - 321
   * - ``control_regs``
     - 286
   * - ``monitor_pipe``
     - 288
   * - ``slot_decode``
     - 225
   * - ``flux_update``
     - 187
   * - ``reg_port``
     - 86
   * - core reset synchronizer
     - 2
   * - Total
     - 9,229

At P = 4 a symbol takes 64 cycles, 465.5 ns, which is 2.148 Msymbol/s. The
sustained symbol rate is set 1.5% below this, at 2.116 Msymbol/s (16.9
Mb/s), so that a backlog drains at 1.5% of the scorer's rate. The symbol then lasts 472.6 ns, and the time unit (one
eighth of a slot, 1/320 of a symbol) is 1.477 ns.

At 30 M events/s per lane the merge receives 120 M events/s, 87% of one
event per core cycle, and a symbol carries about 57 events.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at P = 4
     - Derivation
   * - ``WINDOW`` reset value
     - 208 time units (307 ns)
     - the 8-word lane offset at 30 M events/s (267 ns), one lane clock of
       send quantization (16 ns) and 24 ns of margin; the crossing latency is
       the same on every lane, so it cancels. 256 at P = 5 and 320 at P = 6
       (the architecture's one symbol) give about the same time. A longer
       window costs lane-buffer depth: with 224 time units (331 ns) the
       ``dark_lane`` run overflowed lane 0 once
   * - Lane buffer depth
     - 16 words
     - the leading lane holds the lane offset, about 8 words at 30 M
       events/s, and the bursts of the traffic take it to 15 or 16 words
       with an ideal merge (``make lane-occupancy``). The lane side learns
       of a read 32 to 48 ns late, 1 to 1.5 words at 30 M events/s, and a
       word reaches the merge's decision 3 core cycles after it is
       sampled, about 0.7 words. Against that, the buffer's head register
       and the merge's two head entries hold three words outside the 16.
       The lane side's peak count with the arriving word is 15 or 16 at
       seeds 1 to 25, and the ideal merge's is 15 or 16 (run record
       "Lane-buffer margin"). The depth meets the sustained workload only
       for the traffic of the test cases. They place each lane's signal
       events at random in the two pulse slots of each symbol, then
       background events drawn uniformly over each symbol, until the lane
       reaches 30 M events/s, and keep an event only when it is at least
       16.87 ns from every word already placed. No bound on the words that
       a lane may send in an interval follows from this. Other traffic with
       the same rate and spacing can overflow a lane buffer, such as
       arrivals with exponential gaps after a 16.87 ns dead time. They allow
       long runs near the least spacing, and an ideal merge holds each word
       of the leading lane until the lane 267 ns behind it sends a later
       time stamp or the window expires, so at least 267 ns: in such a run,
       16 words at the least spacing, and more while that lane is between
       words. Events less than 16.87 ns apart can overflow a lane buffer too
   * - Metric ring
     - 24 symbols
     - two two-port banks of 256 words, 12 symbols of 20 words each; a
       decoder stall of 11 us is absorbed after the LLR buffer is full
       before the lane buffers fill
   * - LLR buffer
     - 256 words
     - 121 us of decoder stall at the sustained rate
   * - Scorer overhead
     - 28 cycles
     - 16 read-out, 1 read request, 1 macro latency, 1 capture, 1
       transfer, 8 pipeline stages; an idle scorer writes a symbol's LLRs
       92 cycles after it
       becomes ready, within the 64 + 30 allowed
   * - Longest epoch
     - 26,214 symbols
     - offsets of 2\ :sup:`23` time units and more count as late

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup / hold uncertainty (``func``)
   * - ``core_clk``
     - 7.272 ns (137.5 MHz)
     - 40 ns
     - 0.22 / 0.05 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - 15.995 ns (62.5 MHz + 300 ppm)
     - 40 ns
     - 0.48 / 0.05 ns
   * - ``reg_clk``
     - 40 ns
     - 40 ns
     - 1.2 / 0.05 ns

The clocks are asynchronous to each other in ``func``. In ``shift`` every
clock pin carries the chip's 25 MHz test clock with 1.2 / 0.05 ns of
uncertainty, and ``scan_en`` and ``test_mode`` are 1.

Every crossing goes through a synchronizer wrapper. The Gray pointers of the
lane buffers, the Gray drop counters, and the register handshake (request,
acknowledge and the held address, write data and read data) are bounded in
the constraints by a maximum delay of 5.0 ns without clock latency, with
their hold checks removed. Their source and destination flip-flops are
placed together so that the bit-to-bit skew stays within 1.0 ns.

Lane crossing
-------------

Each lane buffer crosses into ``core_clk`` by its Gray write pointer and
Gray drop counter, each through two flip-flop stages, and the Gray read
pointer goes back through two stages on the lane clock. A lane word is
only read once the synchronized write pointer has passed it, at least one
core cycle after it was written.

The margin of the 16-word buffer depends on how soon a word reaches the
merge's decision and how soon the lane side learns that a word has left.
The table gives the core cycles from the core edge that first samples a
lane's write to the cycle in which the merge can act on it.

.. list-table::
   :header-rows: 1

   * - Path
     - Registers after the write
     - Core cycles
   * - Buffered word, which can release a held winner
     - two synchronizer stages, ``head_valid_q``
     - 3
   * - Newest time stamp into the floor (a lane that cannot send an
       older word)
     - two stages, ``newest_time_q``, ``floor_q``, ``covered_q``
     - 5
   * - Newest time stamp into the window expiry
     - two stages, ``newest_time_q``, ``limit_q``, ``expired_q``
     - 5

A winner that has expired still waits for an older word that is already in
another lane's buffer, so the window only has to cover words that are
still in a synchronizer. The expiry path is two cycles longer than the
buffered-word path, and the sampling phases of two lanes differ by at most
one cycle, so such a word is always seen first. The window's own margin of
24 ns (``WINDOW`` above) is then kept whole.

The pointer sent back to the lane side counts the word in the buffer's
head register as read once that word is valid. The head register then holds
it until the merge pops it, so the lane can reuse its place in the array,
and the head register is a seventeenth place outside the 16 words. The
lane side sees a read one core register and two lane clocks after it, 32 to
48 ns, which is as recent as a two-stage synchronizer on the lane clock
allows.

The synchronizer flip-flop (``sg13g2_sdfrbpq_1``) was simulated in ngspice
from the kit's transistor netlist at the slow corner (1.08 V, 125 C, slow
devices, ``make sync-mtbf``): its resolution time constant is about 108 ps and
its metastability window about 3 x 10\ :sup:`-11` s. The constraints bound the
path from each first stage to its second stage, data delay and setup
together, to 1.2 ns in both modes, so no repair cell can sit between the
stages. The resolution time of each bit is the period less that delay, the
second stage's setup and any clock skew that brings the second stage's clock
before the first's. ``make gray-bus-report`` measures it on the routed layout
at the slow corner, and ``make sync-mtbf-layout`` computes the table below
from those figures and fails under 10\ :sup:`6` years for the block. The mean
time between failures assumes every bit changes at its bound rate. The
figures are from the final database of release 1.6's sign-off run.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bits
     - Resolution time, worst bit
     - MTBF, every bit (years)
   * - write pointers and drop counters into ``core_clk``, two stages
     - 36
     - 6.507 ns (60 time constants)
     - 10\ :sup:`11.8`
   * - read pointers into the lane clocks, two stages
     - 20
     - 15.217 ns
     - 10\ :sup:`47`
   * - request into ``core_clk``, two stages
     - 1
     - 6.562 ns
     - 10\ :sup:`13.9`
   * - acknowledge into ``reg_clk``, two stages
     - 1
     - 39.316 ns
     - 10\ :sup:`146`

On that layout the stages are 0.33 to 0.44 ns apart, with up to 0.38 ns of
setup and at most 0.06 ns of skew against the resolution. The flush and
reset synchronizers have at least 6.442 ns. The block as a whole fails about
once in 6 x 10\ :sup:`11` years at the slow corner (10\ :sup:`11.75`). The figure rests on one
cell without layout parasitics, which raise the time constant. Up to 1.28
times the simulated constant the block still reaches 10\ :sup:`6` years. A
third stage would add a core cycle to every path of the table above and
cost the buffer about a third of a word.

Resets
------

Each reset is asserted asynchronously at the pin. The core reset is
synchronized to ``core_clk`` on assertion and on release, so the macros'
inputs never change inside their setup and hold window when it arrives. The
lane side of each buffer resets through a synchronizer with asynchronous
assertion, and the core side flushes on the synchronized edge. The flush
flag and the pointers both cross in two stages, so a pointer that jumped or
was half cleared under the asynchronous lane reset can reach the core side
one cycle before the flush. Every valid bit that depends on a pointer
passes one more register and is masked with the flush, which is up by
then; the data beside them are not masked, since nothing uses them
without their valid bit. At the release the first word can be written no
earlier than 32 ns after the raw reset rises (two lane clocks of the lane
side's reset synchronizer and one more), and its pointer needs two core
cycles more. The flush drops at most 19.5 ns after a lane reset and 34.1 ns
after a core reset (the 5.0 ns bound on the reset net, then two or four
core cycles), so no new pointer arrives while the core side still
flushes. The minimum lengths and what each reset clears are in the
interface specification.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Traffic
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - flux table
     - 596 x 119
     - one event read a cycle, sweep writes in free cycles
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - hit counts
     - 703 x 137
     - read on A, write on B, one read-modify-write per event
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - log table
     - 237 x 119
     - sweep reads, register writes
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` x2
     - metric ring banks A and B
     - 703 x 137 each
     - accumulator writes on B, scorer reads on A
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist`` x2
     - codebooks 0 and 1
     - 784 x 64 each
     - one read a scorer cycle; loads when no tagged symbol is outstanding
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - LLR buffer
     - 784 x 119
     - one write a symbol or run, one read a word

Read data appear about 5.3 ns after the clock at the slow corner, so every
macro output goes straight into a flip-flop beside the macro's pins.

Floorplan
---------

The core is sized from the synthesized standard-cell area with scan flip-
flops and the macro area, at 50% utilization and 1.5:1 with the long side
east-west. Every macro has its pins on its bottom edge and faces the logic
that uses it. The floorplan script places each macro by query from the
core's edges and the macro's own size. With the frozen RTL at P = 4,
985,969 um2 of standard cells with scan flip-flops (852,211 um2 before scan
replacement, 133,758 um2 added by scan on 9,215 flip-flops) and 581,936 um2
of macros give 3,135,810 um2 at 50%, so a core of 2,169.12 x 1,447.74 um and
a die of 2,189.28 x 1,470.42 um with a 10 um margin (the final flow run in
the run table).

A codebook or the LLR buffer blocks Metal1 to Metal4 over its 784 um width,
and Metal5 runs east-west, so no net crosses one north to south. The
macros are arranged so that as few nets as possible have to. Codebook 0
keeps a 30 um channel to the east edge, and the corner between it, the log
table and the east edge has no rows, since only scorer cells went there and
their nets overflowed global routing. The LLR buffer lies directly under
codebook 1, so that the two form one obstacle, with an 80 um channel
without rows at the east edge. The nets between the scorer above the stack
and the output stage below it cross there. With the LLR buffer west of the
codebooks, the accumulator was split above and below it, and its nets went
round the macro's ends.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West strip
     - lane buffers 0 to 3 from north to south beside their pins, the merge
       at mid-height on the strip's east side, the ``reg_clk`` side of the
       register port, and the test pins at the bottom
   * - Monitor slice
     - east of the west strip, no macro; ``mon_in`` pins and stage 1 in the
       top 200 um, stage 2 and ``mon_out`` pins in the bottom 200 um
   * - North row (R0, pins south)
     - flux table, hit counts, log table, from the west
   * - Weighting band
     - decode and weighting under the flux table and hit counts, the update
       engine under the hit counts' east end and the log table
   * - Centre west
     - the core side of the register port beside the monitor slice
   * - Scorer
     - centre east; codebook 0 (R0, pins south) at the top, codebook 1 (MX,
       pins north) at the bottom of the scorer's east end
   * - LLR buffer (R0, pins south)
     - under codebook 1, facing the output stage
   * - South row (MX, pins north)
     - ring bank A, then ring bank B; ``core_clk`` and ``core_rst_n`` enter
       in the gap between them
   * - Slot band
     - the accumulator above both banks' pins
   * - South-east corner
     - output stage and the ``llr_*`` pins on the east edge

Signals route on Metal1 to Metal5. The grid has Metal1 follow-pin rails,
Metal5 horizontal straps that also cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps that are the block's supply pins. TopMetal2
belongs to the chip.

An SRAM's own wire behind an input takes up to 82 of the antenna limit of
200 (``A_ADDR[7]`` of the two-port macros, by the ratio that its abstract
states), and ``check_antennas``, in the flow and at sign-off, does not
count the metal and gates inside a macro. Nets into and out of the SRAMs
can therefore break the rule in the GDS while it passes. The flow puts an
antenna diode (``sg13g2_antennanp``) beside each SRAM input that logic, a port or a clock drives, in the row
beyond the macro's halo facing the pin, and beside each gate that an SRAM
output drives, before global routing. It does so again after each timing
repair, for the pins and gates whose nets the repair split or added, where
no diode on the net lies within 40 um (``protect_macro_pins`` in
``flow/common.tcl``). Inputs that a tie cell holds get none: the tie cell's
own diffusion is on the net, which reaches no farther than 50 um. The flow's
``repair_antennas`` still repairs what ``check_antennas`` sees. Since
``check_antennas`` passed gates that the strict check below found just over
the limit, a stage after the third timing ECO round reads every pin's ratios from
``check_antennas`` and puts a diode beside each gate or macro pin within 10%
of a limit (``flow/antenna.tcl``), routes their nets again, and gives each
gate still over a limit after that routing a diode of its own. A fourth
timing ECO round follows, since those new routes can move hold slack, and
it protects and repairs the nets that it routes again as the other rounds
do. A last stage gives each gate that the fourth round left over a limit a
diode beside it and routes its net again (``flow/antenna_last.tcl``). ``make antenna-strict`` judges the streamed layout with the SRAMs' own
layout, every gate counted without a diode until the metal level that joins
one.

Spare cells
-----------

The block carries spare gates and flip-flops so that a later functional
fix can be made by a change of the metal and via layers alone. They are
placed in clusters, one in each bin of a regular grid over the core, right
after global placement (``flow/spare.tcl``), and every later stage keeps
them.

The number follows from the synthesized netlist, which holds 46,763 logic
cells (49,680 standard cells less the 2,915 buffers that ABC inserts and
the 2 tie cells). One percent of that is 468 cells, or 34 clusters of 14.
On a core of 1.5:1, the grid whose bins come nearest to square is 7
columns by 5 rows, so the block has 35 clusters and 490 spare cells (1.05%). A cluster
holds the cells below, 190 um2, and three tie cells of 7.3 um2 each, so the
spares and their ties add about 7,700 um2, a quarter of a point of
utilization. The starting utilization is recorded before they are placed.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In the block
   * - ``nand2``
     - ``sg13g2_nand2_1``, ``sg13g2_nand2_2``
     - 2 + 1
     - 105
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 70
   * - ``inv``
     - ``sg13g2_inv_1``, ``sg13g2_inv_2``
     - 1 + 1
     - 70
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - 35
   * - ``and2``, ``or2``
     - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - 35 each
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 35
   * - ``xor2``, ``xnor2``
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - 35 each
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - 35

Each cell is named ``spare_<kind>_<n>``, numbered in cluster order for
each kind, so cluster c holds ``spare_nand2_<3c>`` to
``spare_nand2_<3c+2>`` and ``spare_flop_<c>``. The flow writes the place,
the clock and the cells of every cluster to ``reports/spare_cells.rpt``,
and records the rule on the block as the property ``spare_rule``.

Placement
~~~~~~~~~

The core (2,169.12 x 1,447.74 um) is cut into 7 x 5 bins of 309.9 x
289.5 um. A cluster is laid out in a block 24 um wide and four rows high,
with its south-west corner on the site and row grid. It goes to the bin's
centre when the block lies on rows and clear of every macro with its 10 um
halo, both monitor fences and any placement blockage. Otherwise it takes
the free place in the bin that is nearest the centre, searched on a 5 um
grid. Every point of a bin lies within 300 um (Manhattan) of the bin's
centre. Three bins have their centre on the LLR buffer, and one in the
corner without rows east of the log table, so their clusters move by up to
115 um. The cells of such a bin mostly lie nearer a neighbouring cluster.
The clusters beside the ring banks and the north row move about 12 um, out
of the halo. The check allows at most 350 um from any standard cell to the
centre of the nearest cluster. Detailed placement legalizes the clusters
with the other cells, and the check allows a cluster's cells to spread up
to 50 um from its centre.

Connections
~~~~~~~~~~~

Every gate input is tied low by ``sg13g2_tielo``. A cluster's gates have
24 inputs, which fill three tie cells to the fanout limit of 8, so the tie
sharing of global placement leaves them as they are. The outputs are left
open. The gates and their tie cells are ``dont_touch``, so that no repair
step sizes, buffers or removes them. Because ``global_connect`` skips
``dont_touch`` cells, the flow joins their supply pins itself when it
creates them.

The flip-flop is a scan flip-flop like every other one. Its data input is
tied low and its reset high, each by a tie cell that the tie sharing may
merge with its neighbours. Its clock pin is joined to the clock port of the
nearest functional flip-flop, so a spare flip-flop among a lane buffer's
flip-flops runs on that lane's clock and the others on ``core_clk``. The chain stitching then takes it into a chain of that
domain like any other flip-flop. A spare flip-flop therefore has a clock
pin on a built tree, a scan path that the shift simulation exercises, and
no timing path of its own, and it needs no entry in the constraints. It is
not ``dont_touch``, because the tree builder must move its clock pin to a
leaf.

To use a spare cell, clear its ``dont_touch`` first (``$inst
setDoNotTouch 0``), since the database refuses to reconnect a
``dont_touch`` cell (ODB-0369, ODB-0370). A flip-flop that a fix takes over
stays in its chain.

The floorplan check (``make check-floorplan``) counts the spares by kind
and cluster, and fails when a gate input is not tied, a gate output has a
load, a gate has lost its ``dont_touch``, a spare flip-flop is not tied,
clocked from a port and on a chain, a spare lies in a macro halo or a
fence, a cluster is spread over more than 50 um, or a standard cell lies
more than 350 um from every cluster.

Test
----

Every flip-flop is a scan flip-flop. Each chain lies inside one clock
domain, ends on no synchronizer's first stage, and holds at most about 600
flip-flops. ``test_mode`` opens every clock gate (``sg13g2_slgcp_1``,
``SCE``) and holds every reset inactive.

The number of chains follows from the flip-flops of each clock in the
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Clock
     - Scan flip-flops
     - Chains
     - Flip-flops per chain
   * - ``core_clk``
     - 7,149
     - 12
     - 595 or 596
   * - ``lane_clk0`` to ``lane_clk3``
     - 522 or 523
     - 1 each
     - 522 or 523
   * - ``reg_clk``
     - 58
     - 1
     - 58

The counts are those of release 1.6's sign-off run, with the 35 spare
flip-flops in the chains of their clocks. Eleven ``core_clk`` chains would
hold 650 flip-flops each, so the block has
17 chains and 17 pairs of scan ports. The flow stitches them after global
placement (``flow/stitch.tcl``). It orders each clock's flip-flops along
horizontal strips 30 um high, west to east and back, and cuts that order
into equal chains. Where a chain would end on a synchronizer's first stage,
the nearest flip-flop before it that is not one moves to the end.

Release 1.5
-----------

Release 1.5 corrects the three faults of function in design review rows D8
to D10. After an overflow, a lane in release 1.5 aligns only at a marker
that its buffer accepted after the dropped word (interface specification,
Merge and alignment). The lane buffer marks its head word stale and the
merge marks its head entries stale, so that an unaligned lane discards the
words taken before the drop that it still holds, markers included. The
RTL, reference model, bench and cases in the tree are those of release
1.5. Its layout is a new run from synthesis by the normal flow (``make
signoff``), with the floorplan, grid, clock trees, spare cells and chains
described above.

The merge's window rule is proved by ``make merge-proofs``
(``scripts/expiry_window.sh`` and ``scripts/stale_stamp.sh``), and the
register port's behaviour at a core reset is simulated by ``make
reg-port-reset``. Their self-tests (``make merge-proofs-selftest`` and
``make reg-port-reset-selftest``) must fail on release 1.4's merge and
port, which ``scripts/release_1_4_rtl.patch`` makes from a copy of
``rtl/``.

The stages of a functional ECO of rows D8 to D10 on release 1.4's routed
layout are kept in ``eco/``, with their sign-off configuration
``signoff/dmap_eco.toml``. They are outside the build and CI, and they run
as committed at commit d29dfc5, whose Makefile has their targets. Their
last run is described in the run record "Functional ECO, first development
run".
