Power grid: Metal5 straps over the SRAMs
========================================

The grid stage was first written with Metal5 straps across the whole core,
as the plan describes them, joined to the Metal1 rails and the TopMetal1
straps through via stacks. On the development netlist (43,160 cells, the
eight macros placed as in the floorplan script) pdngen printed
``Inserting grid: core_grid`` and then ran for 32 minutes on one thread at
7.4 GB without finishing. Two shorter runs, one with only the core grid's
Metal5 straps added and one with the macro grid as well, were stopped by a
10-minute time-out at the same point. Without the Metal5 straps the core grid
(Metal1 rails and TopMetal1 straps) took 0.34 s.

The Metal5 straps were therefore moved into a macro grid over the SRAMs
only, where they cross the Metal4 supply pins and join the TopMetal1 straps.
Over the cell rows Metal5 stays free for signals. The whole stage then took
about 20 s on the real netlist.

The first pitch, one strap pair every 40.32 um, failed the grid check::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1380.420um, 499.800um) - (1383.230um, 518.695um), layer: Metal4.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The 128 unconnected shapes were ``VDDARRAY!`` pieces of the codebooks. On
every macro ``VDD!`` covers the pin side and ``VDDARRAY!`` the array side,
and on a 64x64 codebook the array side is only 18.9 um tall, so a strap pair
at that pitch can miss it. With one VDD strap every 20.16 um, starting 6 um
from the macro's lower edge with VDD first, a VDD strap lands on both parts
in R0 and in MX for all five masters.

.. list-table::
   :header-rows: 1

   * - Grid
     - Stage time
     - VDD
     - VSS
   * - Metal5 across the core
     - over 10 min, stopped
     - not reached
     - not reached
   * - Metal5 over the SRAMs, 40.32 um pitch
     - 6 s
     - 128 unconnected shapes
     - connected
   * - Metal5 over the SRAMs, 20.16 um pitch
     - 21 s
     - connected
     - connected

The straps cover 16% of Metal5 over the macros, where Metal5 is the only
signal layer. Static IR drop has not been computed yet.
