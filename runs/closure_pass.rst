Closure pass
============

The first full pass ended ``SIGNOFF OPEN`` with setup at -0.214 ns, macro
pins over their slew and load limits, 248 ports without a buffer, core_clk
insertion at 2.816 ns and skew at 0.970 ns, and 1.955 ns of skew on the held
register fields. This record gives the cause found for each class, the fix
and the figures before and after. The final figures come from one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 8a7fb1b
with ``build/`` linked to a folder under /var/cache, on 8 threads
(``NUM_CORES`` is fixed at 8 in the Makefile). Development runs that decided
something are listed with their own figures.

Synthesis and size
------------------

ABC buffered every net against the Liberty's wire-load model, and the
netlist held 48,933 buffers that the floorplan removed. The cause, the fix
and the counts are in the record on ABC buffers: the netlist now holds 49,680
cells (2,915 ABC buffers, 9,229 flops), and sign-off's ``size`` figure,
logic cells without buffers and ties, is 46,765 against the bar of 96,000.

The floorplan gave every tied pin a tie cell of its own, 9,250 of them,
mostly on the reset pins of flops without a reset. ``repair_tie_fanout
-max_fanout 8 -separation 3`` left them single on this OpenROAD version
(RSZ-0042 "Inserted 8401 tie sg13g2_tiehi instances" with and without the
option, on the synthesized and on the placed netlist). Global placement now
shares the ties of one kind whose loads lie in one 50 um square, up to the
fanout limit of 8: 7,601 of 9,250 are removed.

Setup
-----

The worst path, ``u_symbol_scorer.a_valid_q`` to ``codebook_enable_q[1]``,
crossed the die four times through about 25 repeaters, because the issue
logic, the register-port access arbitration and the codebooks sit far apart.
The RTL now registers the scorer's read request, and each codebook's enable,
write and address registers load from registered signals only (design
review row T1).

The flow's estimates before routing were nominal, while the extracted corners
scale the capacitance by 1.12 and 0.88, so the flow saw -0.003 ns after
global routing and sign-off -0.214 ns. Every estimate now scales the
platform's layer values in the same way, and repair before routing aims at
0.15 ns past zero.

Macro pins
----------

The read data of codebook0 and ring bank A drove 78 and 86 fF against the
SRAM's 64 fF, because the timing-driven placer pulled their capture flops
towards the logic they feed, up to 800 um away (``codebook0 A_DOUT[42]`` went
to a buffer at x = 2,164 um, the macro's pin at x = 1,365 um). Global
placement now moves each macro output's single capture flop to the pin edge
(352 flops). The 1.02 ns slew on ``codebook0 A_DIN[1]`` came from a hold
delay cell (``sg13g2_dlygate4sd3_1``) that drove the long wire to the pin;
the ECO now repairs slew again after hold repair.

Ports
-----

The floorplan now buffers every port that switches (``buffer_ports``, 532
buffers with the test controls freed from case analysis), and the scan ports
get theirs when the chains are stitched. The buffers of the 144-bit monitor
bus join the monitor fences, which were deepened from 200 to 220 um to hold
them (58% full).

Held register fields
--------------------

The capture flops of the held address and data are now in the register port,
loaded while the synchronized request is high (design review row T2), and
global placement puts each one beside the held flop it samples. Sign-off's
``crossings`` verifies the crossing as qualified.

Clock trees
-----------

On the first-pass layout, the core tree's skew grew from 0.536 ns after the
tree to 0.920 ns after global routing and 0.970 ns on the final layout. The
arrivals at every sink of the final layout showed that the wire from a leaf
buffer to its flops was at most 0.085 ns: the spread was between branches.
Walking the latest branches up the tree showed single nets of 0.35 to 0.42 ns
for about 270 um, whose global routes went round codebook0 on the way from a
buffer below the macro to one above it. The tree builder times each wire as
a straight line on the platform's average clock wire.

Three changes were tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placement
     - After the tree
     - After global routing
     - Outcome
   * - Clock nets routed and estimated on Metal4 and Metal5
     - first pass
     - skew 0.481 ns, insertion 2.467 ns
     - skew 0.942 ns, insertion 2.869 ns
     - kept, for the estimate; the detours round the codebooks stayed
   * - The same, with capture flops at the macro pins
     - closure
     - skew 0.603 ns, insertion 2.590 ns
     - skew 0.660 ns, insertion 2.574 ns
     - the routed tree now follows the estimate
   * - Moving late and early branches to nearby clock nets after global
       routing
     - closure
     - 0.603 ns before
     - 0.650 ns before, 0.597 and 0.611 ns after two passes; 0.603 ns
       before and 0.736 ns after three passes on placement parasitics
     - dropped: the predicted arrival at the new net was up to 0.2 ns off,
       and moves onto clock-gate outputs slowed the gate; after the moves
       ``repair_design`` stopped with EST-0104 (inconsistent parasitics
       state)
   * - Repeaters every 150 um instead of 200 um
     - closure
     - skew 0.467 ns, insertion 2.692 ns
     - skew 0.517 ns, insertion 2.670 ns (final run)
     - kept

The repeater spacing was chosen on the same detailed placement: 100 and
120 um gave 0.441 and 0.419 ns of skew but 2.733 and 2.831 ns of insertion,
a cluster diameter of 30 um gave 0.606 ns, and ``-no_insertion_delay`` gave
1.390 ns.

Timing ECO
----------

The first closure run went from the clean clone to the final database in
one ``make signoff``, and then stopped there, because its setup had fallen
to -1.284 ns. After detailed routing it stood at -0.343 ns (TNS -0.83 ns,
against -1.031 ns and -22.5 ns on the first full pass), and the first ECO
round's estimate after repair was +0.104 ns. Routed again, that round left
-2.830 ns (TNS -56.2 ns), and the second round, which could only resize,
ended at -1.284 ns. The worst path then ran through ``_40541_``
(``sg13g2_xor2_1``), which drove 0.30 pF at 3.85 ns of slew into
``wire36451``, a ``sg13g2_buf_1`` that the first round's long-wire repair
had put 350 um away, on a 450 um net to a ``sg13g2_buf_8``::

    1    0.30    3.85    2.88    8.79 ^ _40541_/X (sg13g2_xor2_1)
    1    0.03    0.25    0.99    9.78 ^ wire36451/X (sg13g2_buf_1)
    1    0.06    0.07    0.23   10.01 ^ wire35635/X (sg13g2_buf_8)

The ECO now leaves long wires whole (slew, capacitance and fanout are still
repaired on the extracted wires), and setup repair aims 0.05 ns past zero
and may buffer in both rounds. Rerun from the first ECO round in the same
clone, the first round routed 45 nets again (321 before) and the second
round started at -0.116 ns on one endpoint. It then stopped in its slew pass
after hold repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place22647/X' and net 'net22646'

That pass now times every net on placement parasitics, since the nets that
hold repair split have no global route until the routing closes.

Release run
-----------

The stages of the clean clone, on 8 threads, from
``build/dmap/logs/stage_times.txt``. Synthesis to detailed routing ran once,
at commit 8a7fb1b; the ECO rounds and the stages after them ran three times,
with the two fixes above pulled into the same clone (commits ecd2189 and
50cf5dd; neither changes an earlier stage's input).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 61 s
     - 49,680 cells, 2,915 ABC buffers, 9,229 flops
   * - Floorplan, scan replacement, grid
     - 37 s
     - 532 port buffers, 49.9% starting utilization
   * - Global placement with chain stitching
     - 162 s
     - 352 capture flops at macro pins, 25 register-port capture flops
       beside their held flops, 7,601 ties removed, 17 chains
   * - Detailed placement
     - 113 s
     -
   * - Clock trees and repair
     - 284 s
     - setup 0.107 ns slow, hold 0.071 ns fast; core skew 0.467 ns, insertion
       2.692 ns (placement parasitics)
   * - Global routing and repair
     - 630 s
     - no overflow; -0.707 ns on the routed wires before repair,
       -0.128 ns (one endpoint) after; core skew 0.517 ns, insertion 2.670 ns
   * - Detailed routing and antenna repair
     - 1,690 s
     - 0 router violations
   * - Timing ECO, first round (third run)
     - 450 s
     - 2 buffers, 5 resized cells, 12 hold buffers, 45 nets routed again
   * - Timing ECO, second round (third run)
     - 407 s
     - 1 hold buffer, 2 nets routed again
   * - Final database, GDS, views
     - 86 s, then about 5 min
     - setup -0.086 ns (one endpoint), hold 0.050 ns
   * - Sign-off command
     - 2,320 s, 2,315 s of it DRC
     - ``SIGNOFF FAIL``: the pending list and the committed views were those
       of the first full pass
   * - Sign-off command again, at commit 01af6ff
     - 3,020 s
     - ``SIGNOFF OPEN``: 26 passed; open: slack, clocks, electrical; not
       applicable: lock, frozen, levels, faults, record
   * - Own checks and their self-tests
     - 1,534 s
     - 14 of 15 passed; ``gray-bus-report`` failed on the held address
       (1.058 ns of skew at slow), which stands in the pending list

The sign-off command's second run read the same layout, after the run's
hand-off views (``make views-commit``) and its open items had been
committed. ``signoff run signoff/dmap.toml --release`` on the same layout and
commit, on 4 jobs, took 2,114 s and ended::

    SIGNOFF FAIL dmap (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, levels, faults

The release bars take the open items as failures, and ``record`` compared
the figures with the ``runs/signoff.csv`` of the first full pass, since the
renewed file was committed after that run.

Timing through the release run, setup at slow and hold at fast, 5% derates,
with the capacitance of the estimates and extractions scaled by 1.12 and
0.88:

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - clock trees
     - 0.107
     - 0
     - 0.071
   * - global routing, before repair
     - -0.707
     - -16.2
     - -0.054
   * - global routing
     - -0.128
     - -0.13
     - 0.077
   * - detailed routing (extracted)
     - -0.343
     - -0.83
     - 0.013
   * - second ECO round's start
     - -0.116
     - -0.12
     - 0.050
   * - final (flow)
     - -0.086
     - -0.09
     - 0.050
   * - sign-off
     - -0.086
     - -0.09
     - 0.050

Before and after, for each class:

.. list-table::
   :header-rows: 1

   * - Class
     - First full pass
     - Release run
   * - Setup, slow
     - -0.214 ns, 20 endpoints, TNS -1.0 ns
     - -0.086 ns, 1 endpoint
   * - Macro output load
     - 86.5 and 78.2 fF against 64 fF
     - met
   * - Macro input slew
     - 1.02 ns against 0.595 ns
     - 0.682 ns on 4 codebook0 write-data pins
   * - Ports without a buffer
     - 248
     - none
   * - Clock pin slew, typical
     - 171.6 ps on 1 pin
     - 241.4 ps on 1 pin
   * - core_clk insertion, slow
     - 2.816 ns
     - 2.608 ns
   * - core_clk skew, slow
     - 0.970 ns
     - 0.559 ns
   * - Held address and data skew, slow
     - 1.955 and 1.321 ns
     - 1.058 and 0.533 ns
   * - Netlist cells (logic cells)
     - 95,985 (47,044)
     - 49,680 (46,763)
   * - Placed cells
     - 74,041
     - 67,129
   * - Mutants caught
     - 27 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - IR drop at the feed points
     - 0.069%
     - 0.123%
   * - Power, typical
     - 103.5 mW
     - 104.1 mW

What is left open, and why
--------------------------

* The one setup miss, ``u_reg_port.core_addr[4]`` to
  ``u_control_regs.core_rdata[9]``, comes from the closure itself: the
  register port's capture flops now sit beside the held flops at the west
  edge, and the read-data decode that they feed is about 800 um of
  repeaters away.
* The held address still misses its skew by 0.058 ns at slow: the capture
  flops are beside the held flops, but the gates of their load enable stayed
  where global placement had put them, and the worst bit runs through
  3.7 ns of repeaters to them and back. Moving those gates with the flops is
  the next step; it was not run.
* The codebook0 write-data pins reach 0.682 ns of slew against 0.595 ns
  (1.02 ns before): the write data of both codebooks is one net.
* One leaf of the gated ``maximum_q`` tree has 241 ps of slew at the typical
  corner.
* The static IR drop rose from 0.069% to 0.123%, with the same feed points.
  It was not investigated.

The run record "Second closure pass" closes the first four items and
corrects the third: the slew came from drivers behind the macro, not from
the shared net.
