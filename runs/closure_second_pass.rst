Second closure pass
===================

The release run of the closure pass ended ``SIGNOFF OPEN`` with four items
open: setup at -0.086 ns on one endpoint, four SRAM write-data pins over their
slew limit, one clock pin over 150 ps at the typical corner, and 1.058 ns of
skew on the held register address. Each was traced to a placement decision of
the flow, not to the design. This record gives the causes, the fixes and the
run that confirmed them.

Causes
------

Register port. The closure pass had moved the 25 core-side capture flops of
the register port to the west edge, beside the held flops that they sample.
Their load-enable gates (``sg13g2_o21ai_1`` with a ``sg13g2_nand2_1``) stayed
where global placement had put them, beside the register decode about
1,300 um east, so every crossing path went east and back through repeaters,
and the address then crossed the die again into the read-data decode::

    u_reg_port.core_addr[4]   (67,586)   D from wire30837 (337,707)
    u_reg_port.held_addr_q[4] (67,575)
    u_control_regs.core_rdata[9] (1332,1070)

SRAM write data. The slew misses were not on the shared write-data net. The
two worst pins were driven by hold delay cells (``sg13g2_dlygate4sd3_1``)
that legalization had put above codebook0, 22 um past its top edge, while the
pins lie on its bottom edge. The routed wire went round the macro, 65 fF
extracted against 31 fF estimated, because the estimate draws a straight line
across the macro::

    hold34737/X (sg13g2_dlygate4sd3_1) at (1449,1151) -> codebook0 A_DIN[6] at (1436,1065)
    estimated 0.345 ns, extracted 0.682 ns, limit 0.595 ns

The fourth pin, ring bank B ``B_DIN[9]``, was driven by a ``sg13g2_buf_1``
254 um away in open rows; its estimate was 0.491 ns and its extraction
0.655 ns.

Clock pin. The tree builder left registers on branch nets that drive leaf
buffers (59 on the closure layout's tree, on core_clk and the gated scorer
clocks). One of them,
``u_symbol_scorer.maximum_q[0][88]``, hung 530 um from its branch buffer
(``clkbuf_4_2_0_u_symbol_scorer.maximum_clk``) and saw 241 ps at the typical
corner. These registers were also the earliest core_clk sinks.

Fixes
-----

* Global placement now moves each held flop of the register port, with the
  gates that feed it only (its load-enable mux and tie cells), beside the
  core-side flop that captures it. The capture flops stay where the placer
  put them, beside the register decode, so both the crossing and the read
  path are short, and the long wire falls on reg_clk's side, from the port
  to the held flop, inside a 40 ns period. The tie cells of every moved flop
  now move with it.
* A buffer or delay cell that drives one SRAM input from behind the macro
  (within its width and past the edge that holds the pin) is moved to that
  pin's edge after every repair, in detailed placement, the clock tree,
  global routing and the ECO rounds. The ECO now locks only the cells whose
  master and place are both unchanged, so moved drivers are legalized.
* ``repair_design`` keeps 20% of each slew and capacitance limit as margin,
  which binds only at the SRAM pins (0.595 ns) since the cells' own slew
  limit is 2.5 ns.
* After the tree is built, each register on a branch net joins the nearest
  leaf net of the same clock that has room under the fanout limit of 8. The
  moved registers were the earliest core_clk sinks.

Development run
---------------

The stages from global placement to the hand-off views ran at commit
0269eac in a scratch build, from the synthesis, floorplan, scan and grid
databases of the closure run (their inputs are unchanged), on 8 threads. The
sign-off command then ran ``--only slack,clocks,electrical`` on it, and the
own checks ``gray-bus-report`` and ``clock-tree-report``.

.. list-table::
   :header-rows: 1

   * - After
     - Closure run, setup / hold (ns)
     - This run, setup / hold (ns)
   * - clock trees
     - 0.107 / 0.071
     - 0.081 / 0.071
   * - global routing, before repair
     - -0.707 / -0.054
     - -0.495 / -0.051
   * - global routing
     - -0.128 / 0.077
     - -0.021 / 0.080
   * - detailed routing (extracted)
     - -0.343 / 0.013
     - 0.200 / 0.023
   * - second ECO round's start
     - -0.116 / 0.050
     - 0.200 / 0.051
   * - sign-off
     - -0.086 / 0.050
     - 0.200 / 0.051

.. list-table::
   :header-rows: 1

   * - Item
     - Closure run
     - This run
   * - Setup, slow (sign-off)
     - -0.086 ns, 1 endpoint
     - 0.200 ns
   * - SRAM input slew, slow (sign-off)
     - 0.682 ns on 4 pins, limit 0.595 ns
     - 0.476 ns worst (ring bank A ``B_DIN[31]``)
   * - Clock pin slew, typical (sign-off)
     - 241.4 ps
     - 96.8 ps
   * - core_clk skew after the tree / global routing
     - 0.467 / 0.517 ns
     - 0.384 / 0.426 ns
   * - core_clk insertion and skew, routed, slow (own check)
     - 2.608 / 0.559 ns
     - 2.572 / 0.441 ns
   * - Held address skew, slow (own check)
     - 1.058 ns
     - 0.391 ns
   * - Held write-data skew, slow (own check)
     - 0.533 ns
     - 1.154 ns (fails)

The held write data now fails. Its worst path runs from the held flop
through nine buffers to the west edge and back::

    u_reg_port.held_we_q/Q   (1226,1081)   0.571
    wire32012 ... wire32009  (1047,1024) to (352,786)
    place29240/X (sg13g2_buf_2) (276,764)  1.934
    wire31619 ... wire31617  (456,824) to (882,968)
    _79538_/Y (sg13g2_nand2_1) (1169,1070) 2.763
    u_reg_port.core_we/D                   2.917

``place29240`` was put there by the timing-driven global placer, which keeps
the buffers of its last repair. It buffered the held flop's output for the
flop's first place at the west edge, toward the capture gate in the east.
Once the flop moved east, the capture gate hung behind a buffer 1,000 um
away. The bits whose gates had no such buffer arrive after 1.5 to 2.2 ns.

Release run
-----------

The hand-off views of the development run were committed at 507dd91 with
the pending list, and ``make signoff SIGNOFF_FLAGS=--record`` then ran once,
uninterrupted, in a fresh clone of 507dd91 with ``build/`` linked to a folder
under /var/cache, on 8 threads. It rebuilt every stage from synthesis, and
its views equal the committed ones byte for byte, as its timing reports
equal those of the development run at every stage. Stage times, from
``build/dmap/logs/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 37 s
     - 49,680 cells
   * - Floorplan, scan replacement, grid
     - 22 s
     -
   * - Global placement with chain stitching
     - 88 s
     - 352 capture flops at macro pins, 25 held flops beside their capture
       flops, 7,596 ties removed, 17 chains
   * - Detailed placement
     - 62 s
     - 27 SRAM input drivers moved to their pin edge
   * - Clock trees and repair
     - 205 s
     - 21 SRAM input drivers moved, 57 registers moved from branch nets to
       leaves; core skew 0.384 ns
   * - Global routing and repair
     - 376 s
     - no overflow; setup -0.021 ns, hold 0.080 ns (routed estimate)
   * - Detailed routing and antenna repair
     - 1,125 s
     - 0 router violations; setup 0.200 ns extracted
   * - Timing ECO, two rounds
     - 667 s and 318 s
     - 22 nets routed again in the first round, none in the second
   * - Final database, GDS, views
     - 84 s, then about 5 min
     -
   * - Sign-off command
     - 1,819 s, most of it DRC
     - ``SIGNOFF PASS dmap: 29 passed; not applicable: lock, frozen, levels,
       faults, record``
   * - Own checks and their self-tests
     - about 12 min
     - 12 of 13 passed; ``gray-bus-report`` failed on the held write data

Sign-off figures of the release run: setup 0.200 ns at slow, hold 0.051 ns
at fast (shift mode included), power 104.0 mW at typical, static IR drop
0.084% on VDD and 0.111% on VSS, no clock pin over 150 ps (worst 96.8 ps at
typical), the worst SRAM input at 0.476 ns against 0.595 ns, mutants 29 of
30 and 19 of 20. ``--record`` renewed ``runs/signoff.csv``.

Held write data: third and fourth attempts
------------------------------------------

The placer's buffers were then taken out before the move. Global placement
removed the buffers on each held flop's output tree and in front of each
capture gate (31 of them), gathered each capture flop's private gates to
it, and put the held flop beside it. This third attempt ran as a
development run from the same databases, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Release run
     - Third attempt
     - Fourth attempt
   * - Held write data, skew
     - 1.154 ns (fails)
     - 0.398 ns
     - 0.380 ns
   * - Held address, skew
     - 0.391 ns
     - 1.737 ns (fails)
     - 0.352 ns
   * - Setup after detailed routing (flow, extracted)
     - 0.200 ns
     - 0.166 ns
     - 0.164 ns
   * - Setup and hold at sign-off (slack, clocks, electrical only)
     - 0.200 and 0.051 ns
     - not run
     - 0.164 and 0.048 ns, all three checks pass
   * - core_clk insertion and skew (own check)
     - 2.572 and 0.441 ns
     - not run
     - 2.614 and 0.501 ns

In the third attempt the address failed on one bit, ``held_addr_q[6]``,
whose capture gate takes the held value through an inverter (``_69451_``)
that also feeds logic at the west edge. That inverter is not private to the
capture flop, so it stayed where the placer had put it, and the bit ran
through four wire buffers to it and four back (2.357 ns, against 0.62 to
0.87 ns for the other bits).

The fourth attempt also moves every cell that lies both in the fan-out of
a held flop and in the fan-in of its capture flop, within three gates and
shared ones included, to the capture flop. It ran as a development run on
4 threads, and every crossing of the Gray-bus check passes at both corners
(``GRAY BUS REPORT PASS``). The change to ``flow/global_place.tcl`` that the
third and fourth attempts ran was first kept apart from the flow, since
the release layout, its views and its sign-off came from the flow without
it. It is now applied to ``flow/global_place.tcl``; a release run with it (a
development run for its views, then ``make signoff`` in a clean clone) is
the next step.

What is left open
-----------------

* The held write data has 1.154 ns of bit-to-bit skew at the slow corner on
  the release layout, against the specification's 1.0 ns (0.500 ns at
  fast). The fourth attempt above closes it in a development run; the run
  record "Release with the held-field change" takes it to a release.
* The earlier diagnosis of the SRAM slew, a write-data net shared by both
  codebooks, was wrong: the misses came from drivers behind the macro.
