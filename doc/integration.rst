Ledsham-DMAP integration notes
==============================

Ledsham-DMAP is delivered as one flat hard block for IHP SG13G2. These notes
give what you need to place it in the chip: the outline, the pins, the
supplies, the clocks, the scan chains and the views. The behaviour at the
ports is specified in the interface specification.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,189.28 x 1,470.42 um
   * - Core
     - 2,169.12 x 1,447.74 um, origin at (10.08, 11.34) um
   * - Signal routing
     - Metal1 to Metal5
   * - Supply pins
     - TopMetal1
   * - Reserved for the chip
     - TopMetal2, over the whole block

Pins
----

Signal pins lie on Metal3 on the west and east edges and on Metal2 on the
north and south edges, 20 um or more from each corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West, from the north
     - lanes 0 to 3 (``lane_clk``, ``lane_rst_n``, ``lane_valid``,
       ``lane_data``), the register port (``reg_*``), then ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` in the bottom 150 um
   * - East, bottom 400 um
     - decoder port (``llr_valid``, ``llr_ready``, ``llr_data``)
   * - North, over the monitor slice
     - ``mon_in``
   * - South, over the monitor slice
     - ``mon_out``
   * - South, between the ring banks
     - ``core_clk`` and ``core_rst_n``

Every input is timed as driven by ``sg13g2_buf_4``, and every output as
driving 10 fF.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps running north-south over the whole
core, 2.8 um wide, one of each supply every 50.4 um. They join the Metal1
rails of the rows, and Metal5 straps over each SRAM that cross its Metal4
supply pins. TopMetal2 is empty.

The block expects the chip's TopMetal2 straps to run east-west across it and
to join every TopMetal1 strap of their supply where they cross it, with one
strap of each supply every 100.8 um: ``VSS`` 25.2 um above the core's south
edge and every 100.8 um above that, and ``VDD`` 50.4 um above each ``VSS``
strap. The IR drop of the block is judged with these crossings as its feed
points, which ``scripts/power_sources.tcl`` writes into
``signoff/dmap_power.toml``. A wider pitch gives more drop than the block
was signed off with.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Entry
   * - ``core_clk``
     - 7.272 ns
     - south edge, between the ring banks
   * - ``lane_clk0`` to ``lane_clk3``
     - 15.995 ns
     - west edge, beside each lane's pins
   * - ``reg_clk``
     - 40 ns
     - west edge, with the register port

At the slow corner on the final layout, ``core_clk`` reaches its flops
between 1.85 and 2.82 ns after the pin (mean 2.28 ns), the lane clocks
between 1.20 and 1.35 ns, and ``reg_clk`` between 0.50 and 0.51 ns
(``make clock-tree-report``). The SRAM clock pins arrive before the latest
flop of their clock.

The clocks are asynchronous to each other. In scan shift every clock pin
must carry the same 25 MHz test clock. The resets are asynchronous inputs,
active low, with the minimum lengths of the interface specification.

Scan
----

Set ``test_mode`` to 1 for every scan operation and to 0 in functional
operation. ``scan_en`` = 1 shifts every chain by one flip-flop on each rising
edge of its clock. Each chain lies inside one clock domain, so no lockup
latch is needed as long as every clock pin carries the test clock. Scan
inputs and outputs have 25% of the chain clock's period.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 521
   * - 4
     - ``reg_clk``
     - 57
   * - 5 to 16
     - ``core_clk``
     - 589 or 590

The flow writes the first and last flip-flop of every chain to
``reports/scan_chains.rpt`` in its build folder.

Views
-----

``make views`` writes the hand-off views into ``views/`` in the build
folder: the GDS, a LEF abstract, the netlist, the parasitics (SPEF), the
functional constraints as the block was timed, and a Liberty timing model for
each of the slow, typical and fast corners. Each Liberty model is written in
an OpenROAD session that holds only its own corner.
