Release with the held-field change
==================================

The second closure pass left one own check open: the held register write
data had 1.154 ns of bit-to-bit skew at the slow corner against 1.0 ns. Its
fourth attempt, which removes the placer's buffers between the held and the
capture flops and moves every cell between them to the capture flop, passed
in a 4-thread development run (run record "Second closure pass"). This
record gives the runs that took that change to a release.

Development run
---------------

The change was applied to ``flow/global_place.tcl`` at commit 4ca88e1. An
8-thread development run from the synthesis to grid databases of the
previous release run (their inputs unchanged) then passed sign-off's slack,
clocks and electrical checks and every crossing of ``make gray-bus-report``,
with the same figures as the 4-thread run: setup 0.164 ns at slow, hold
0.048 ns at fast, held address 0.352 ns and held write data 0.380 ns of
skew at slow, core_clk 2.614 ns of insertion and 0.501 ns of skew. Its
views were committed at a04b8fc, with the pending list emptied.

Release run that did not repeat the layout
------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran in a fresh clone of
a04b8fc. Synthesis gave the same netlist, and global placement placed every
cell where the development run had, but detailed placement came out
differently::

    development run   total displacement     149869.2 u
    release run       total displacement     149878.5 u

From there the layouts differed, and sign-off's ``rebuilt`` check failed on
four of the six committed views::

    FAIL  rebuilt      2 of 6 items passed, 1 s
          fail views/dmap_slow.lib: 2133 entries differ from build/dmap/views/dmap_slow.lib:
          dmap/core_clk/timing/cell_rise/values (2.56970 against 2.53555) ...
          fail views/dmap_clocks.txt: differs from build/dmap/views/dmap_clocks.txt

Every other check that had finished passed (slack, clocks, electrical,
crossings, power, routing, gatesim and 15 more). The run was stopped during
the DRC check, once its result could no longer be a release.

Cause. The floorplan gathers the cells of the two monitor-bus fences and
adds them to their groups in ``lsort -unique`` order. The list holds the
cells' object handles, whose text is their address in memory, so the
groups' order changed from one session to the next. The two floorplan
databases held the same members in another order, and detailed placement,
given the same global placement, placed them differently. The development
and release runs of the previous release had written the same databases,
so this went unseen. Global placement's
crossing-cell search sorted handles the same way, though there the order
did not matter.

Fix (commit e985fe5). Both lists keep their cells once, in the order found.
Two floorplan runs in different environments then wrote the same database
byte for byte, and two runs of the flow from the same synthesis database,
one in a padded environment on four cores, wrote the same floorplan, scan,
grid, global placement, detailed placement and clock tree databases byte
for byte.

Development and release runs of the fixed flow
----------------------------------------------

An 8-thread development run of e985fe5 from its synthesis database passed
sign-off's slack, clocks and electrical checks and both own layout reports,
and its views were committed at f920e30. ``make signoff
SIGNOFF_FLAGS=--record`` then ran once, uninterrupted, in a fresh clone of
f920e30 with ``build/`` linked to a folder under /var/cache, on 8 threads.
Its synthesis, floorplan, scan, grid, placement and clock tree databases
equal those of the development run byte for byte, and its six views equal
the committed ones. It ended::

    SIGNOFF PASS dmap: 29 passed; not applicable: lock, frozen, levels, faults, record

and every own check and self-test passed (13 of 13). Stage times, from
``build/dmap/logs/stage_times.txt``; detailed routing and the first ECO
round ran slower than in the development run (1,563 s and 703 s) on the same
databases, while a CI run shared the machine:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 56 s
   * - Floorplan, scan replacement, grid
     - 36 s
   * - Global placement, detailed placement
     - 103 s, 70 s
   * - Clock trees and repair
     - 279 s
   * - Global routing and repair
     - 473 s
   * - Detailed routing and antenna repair
     - 1,974 s
   * - Timing ECO, two rounds
     - 1,218 s and 568 s
   * - Final database
     - 152 s
   * - Sign-off command
     - 2,577 s
   * - Own checks and their self-tests
     - about 15 min

.. list-table::
   :header-rows: 1

   * - Item, slow corner unless named
     - Release 1.1
     - This release
   * - Setup, sign-off
     - 0.200 ns
     - 0.099 ns
   * - Hold at fast, sign-off
     - 0.051 ns
     - 0.053 ns
   * - Held address, skew (own check)
     - 0.391 ns
     - 0.351 ns
   * - Held write data, skew (own check)
     - 1.154 ns (fails)
     - 0.384 ns
   * - core_clk insertion and skew (own check)
     - 2.572 and 0.441 ns
     - 2.614 and 0.488 ns
   * - SRAM input slew, worst (sign-off)
     - 0.476 ns
     - 0.366 ns
   * - Clock pin slew at typical, worst (sign-off)
     - 96.8 ps
     - 117.0 ps
   * - Power at typical, IR drop VDD / VSS
     - 104.0 mW, 0.084% / 0.111%
     - 103.9 mW, 0.091% / 0.107%
   * - Mutants, all and control logic
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Cell area
     - 1,237,690 um2
     - 1,235,650 um2

Setup lost 0.10 ns against release 1.1. The worst path now runs inside the
scorer (``u_symbol_scorer.f_winner_q[2]`` to ``maximum_q[1][114]``), which
the held-field change does not touch; its cause was not traced.
``runs/signoff.csv`` was renewed by this run, and the layout picture and the
congestion map are of its layout.

Not checked: the monitor-bus figures and the timing models' shortfall
against flat timing in the integration notes were measured on an earlier
layout and not again.
