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
