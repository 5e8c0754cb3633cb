Clock tree and global routing
=============================

The clock tree stage builds the trees of all six clocks
from the detailed placement, reads the functional constraints again with the
tree propagated, and repairs setup and then hold with the slow and fast
Liberty of the cells and SRAMs loaded as two corners. The global routing stage
routes on Metal2 to Metal5 with 0.65 of Metal2,
0.5 of Metal3 and 0.15 of Metal4 and Metal5 held back, and stops on overflow.
Every run was pinned to the same six cores. Clock figures are
slow-corner late arrivals at the register clock pins with placement
parasitics; timing is with 5% derates.

First tree
----------

The first tree was built on the placement of the continuous-integration flow
with a cluster size of 8 and a buffer every 100 um::

    clock       sinks      min     mean      max     skew  macros  macro min  macro max
    core_clk     7074    2.753    3.035    3.324    0.571      11      2.975      3.193

The core tree missed the 2.7 ns insertion cap, and the three ring-bank and LLR
buffer clock pins arrived up to 0.16 ns after the flops' mean. Of the 3.3 ns,
1.9 ns was the register branch itself: seventeen ``sg13g2_buf_16`` in series,
most of them repeaters at 100 um on the trunk and the upper levels. That run
and trials of the tree alone, without timing repair:

.. list-table::
   :header-rows: 1

   * - Buffer distance
     - Other flags
     - Insertion (ns)
     - Skew (ns)
   * - 100 um
     - none
     - 3.324
     - 0.571
   * - 200 um
     - none, or ``-balance_levels``
     - 2.600
     - 0.499
   * - 300 um
     - none
     - 2.587 (second placement)
     - 0.621
   * - 200 um
     - ``-no_insertion_delay``
     - 3.221 (second placement)
     - 1.474

The flow now places a buffer every 200 um. The stage then moves each SRAM
clock pin up the tree, one buffer at a time and within the fanout limit of 8,
until it is no later than the mean of the flops; the ring banks moved one or
two levels.

Overflow over codebook0
-----------------------

Global routing of the first tree failed after 50 extra iterations (17 minutes)::

    Metal3          408867        262477           64.20%             1 /  0 / 16
    Metal4          534047        161305           30.20%             1 /  1 / 228
    Metal5          678388        195893           28.88%             2 /  0 / 49
    Total          1840394        751011           40.81%             4 /  1 / 293
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 293 overflowing edges, 227 were vertical edges of capacity 0 over
codebook0, in every gcell row of the macro from x = 1,411 to 2,131 um. About 25
nets crossed it there, from scorer and register-port flops placed in the
weighting band above it (179 ``u_symbol_scorer`` and 115 ``u_control_regs``
flops) to the scorer below. The macro blocks Metal1 to Metal4, and Metal5 runs
east-west, so such a net has no path within the 784 um of the macro's width.
The codebooks were placed flush with the 10 um halo at the core's east edge,
which left no channel at that end. The horizontal overflow (Metal3 and
Metal5) lay in the weighting band at the codebook's west end, where the
other crossing nets turned.

The floorplan now leaves a channel of ``macro_channel`` (30 um) between each
codebook and the east edge. The channel holds no rows, since ``cut_rows``
drops row pieces narrower than the supply pin pitch.

On the second placement, with the new tree, global routing again ran 50 extra
iterations (15 minutes) and left two edges::

    Metal3          408731        254917           62.37%             1 /  0 /  2
    Total          1840170        688436           37.41%             1 /  0 /  2

Both are horizontal gcells at x = 1,375 to 1,382 um, y = 1,253 to 1,274 um,
capacity 20 and usage 21, just above the west end of codebook0, where the
cell density is only about 25%. Their nets are again scorer and register-port
nets crossing the weighting band. A Metal3 adjustment of 0.3 over that corner
(``set_global_routing_region_adjustment``) was tried and stopped at once: the
router then reported 1,193,223 Metal3 resources against 851,639 before
derating (``-40.11%``), which is not a valid capacity, and the setting was
removed. Global placement reads a flat adjustment of 0.3 on every layer, so
its routability model sees more Metal3 than the router gets. A run with the
router's own adjustments in global placement inflated cells by 46% (78%
before), ended at the same weighted congestion of 1.15, and global routing
then left 200 edges over, 144 of them vertical edges over codebook0 again.
That change was taken back out.

Timing on the routed wires
--------------------------

To see what the overflow costs, the second tree's database was routed once
outside the flow with congestion allowed and 10 extra iterations, and timed
with global-route parasitics::

    clock       sinks      min     mean      max     skew  macros  macro min  macro max
    core_clk     7074    2.232    2.669    3.840    1.608      11      2.447      3.050

    corner check   WNS (ns)    TNS (ns)
    slow   setup     -4.646    -156.532
    slow   hold      -0.669      -4.016
    fast   setup      1.590       0.000
    fast   hold      -0.696     -53.238

The late clock arrivals come from three upper nets of the register tree
(``clkbuf_3_7_0``, ``clkbuf_3_7_1`` and ``clkbuf_4_14_0`` of
``core_clk_regs``), at 0.25 to 0.37 pF each against about 0.05 pF for the
other nets of those levels: the tree builder places its branches as if they
could cross codebook0, and the router takes them round its west end. The worst
setup path (``u_control_regs.address_q[4]`` to ``core_rdata[13]``) has one
``sg13g2_nand4_1`` driving 0.336 pF with a 5.9 ns slew, a net that was also
taken round the codebook. Both trace back to the same cause: codebook0 is a
784 um wall with no vertical routing layer across it, between the scorer and
cells of the scorer and the register port that global placement puts in the
weighting band above it.

Open items
----------

- Global routing still overflows, so detailed routing, fill, the final
  database and the GDS have not been run. The detailed routing and final
  stages are written but have not run. The ``gds`` target streamed a DEF of
  the placed tree without errors, which tests its paths but not its vias.
- Core insertion delay is 2.719 to 2.728 ns after the tree, over the 2.7 ns
  target, and rises on routed wires as described above.
- The SRAM pins are moved before timing repair. After repair and
  legalization of the second tree the latest of them (2.505 ns) was again
  0.033 ns after the flops' mean (2.472 ns), though still before their latest.
- Two remedies follow from the map: keep the scorer's and the register
  port's cells out of the weighting band above codebook0, and feed that band
  from a branch of the tree that passes the west end of codebook0, not across
  it. One trial of the first, an INCLUSIVE region south of the top of
  codebook0 for the 2,931 registers of ``u_symbol_scorer`` and
  ``u_control_regs``, stopped in global placement
  (``[ERROR GPL-0301] Utilization 239.391 % exceeds 100%``): the placer takes
  such a region out of the area of every other cell, as it does a fence. A
  blockage over that part of the band, or a changed floorplan, has not been
  tried.
- The shift mode was not timed in these stages, so scan-path hold has had no
  repair of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion, core (ns)
     - Skew, core (ns)
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
     - Overflow
     - Global route time
   * - codebooks at the halo, tree at 100 um
     - 3.324
     - 0.571
     - -0.088 / 1.513
     - 0.096 / 0.065
     - 293
     - 17 min, failed
   * - 30 um channel, tree at 200 um, SRAM pins moved
     - 2.728
     - 0.528
     - 0.015 / 1.494
     - 0.089 / 0.069
     - 2
     - 15 min, failed
   * - the same, placer reading the router's adjustments
     - 2.719
     - 0.549
     - 0.055 / 1.518
     - 0.099 / 0.061
     - 200
     - 9.5 min, failed
