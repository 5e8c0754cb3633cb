Ledsham-DMAP integration notes
==============================

Ledsham-DMAP is delivered as one flat hard block (``dmap``) for IHP SG13G2.
It sits between the receive front end and the code decoder, and passes the
front end's monitor bus through to the link-diagnostics recorder. This guide
gives what you need to place the block in the chip, to feed its supplies,
clocks and resets, and to time its ports. What the block does at its ports
is specified in the interface specification.

Every figure in this guide is of the layout of release 1.6, the signed-off
release, and comes from its sign-off run (the development build of commit
64c805f), except where a figure names another run. Clock, pin and port timing figures are read from
the hand-off views of that run (``dmap.lef``, ``dmap_slow.lib``,
``dmap_typ.lib``, ``dmap_fast.lib``, ``dmap_clocks.txt`` and
``dmap_pins.txt``, the same as those committed in ``views/``), and the scan
chains from its chain report. Power and IR drop are the figures of the
sign-off command's ``power`` and ``ir`` checks in that run. ``make views``
writes every figure that comes from the views again on each run.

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
   * - Signal routing inside the block
     - Metal1 to Metal5
   * - Block supply pins
     - TopMetal1
   * - Free for the chip
     - TopMetal2, over the whole block

The abstract (``dmap.lef``) obstructs Metal1 to TopMetal1 over the
whole outline, so the chip routes over the block on TopMetal2 only and
reaches the block through its edge pins and through TopVia2 onto the
supply pins.

Pins
----

Signal pins are 0.2 um wide and 0.72 um deep. They lie on Metal3 at a
pitch of 0.42 um on the west and east edges, and on Metal2 at a pitch of
0.48 um on the north and south edges. Offsets are measured from the die's
south-west corner, along y on the west and east edges and along x on the
north and south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Offset (um)
     - Pins
   * - West
     - 1,172.6 to 1,186.9
     - lane 0 from the south: ``lane_clk0``, ``lane_data0``, ``lane_rst_n0``,
       ``lane_valid0``
   * - West
     - 903.0 to 917.3
     - lane 1, in the same order
   * - West
     - 743.0 to 757.3
     - lane 2
   * - West
     - 616.1 to 630.4
     - lane 3
   * - West
     - 342.7 to 361.2
     - register port (``reg_*``), ``reg_clk`` at 346.5
   * - West
     - 32.3 to 47.0
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
   * - North
     - 281.3 to 349.9
     - ``mon_in``, over the monitor slice
   * - South
     - 260.2 to 328.8
     - ``mon_out``, over the monitor slice
   * - South
     - 1,092.0 and 1,092.5
     - ``core_clk`` and ``core_rst_n``, between the ring banks
   * - East
     - 367.5 to 394.8
     - ``llr_data``, ``llr_ready``, ``llr_valid``

``dmap_pins.txt`` lists every pin with its direction, edge, order
along the edge, offset, layer and width, in whitespace-separated columns
that a floorplan script can read. It is written by ``scripts/pin_order.tcl``
from the final database, so it always matches the abstract.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps, 2.8 um wide, running north-south
over the whole core height. ``VSS`` straps are centred at x = 22.68 um and
every 50.4 um after that, and ``VDD`` straps 25.2 um east of each ``VSS``
strap, 43 of each. They are the block's only supply pins and have the
edge ``top`` in the pin table.

Your TopMetal2 straps must run east-west across the block and join every
TopMetal1 strap of their own supply where they cross it, with one strap of
each supply every 100.8 um:

* ``VSS`` centred at y = 36.54 um and every 100.8 um above that,
* ``VDD`` centred at y = 86.94 um and every 100.8 um above that.

The block's IR drop was judged with these 1,247 crossings (602 on ``VDD``,
645 on ``VSS``) as ideal feed points. A wider pitch, or straps that leave
out crossings, gives more drop than the block was signed off with.

TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must keep 5 um between them (the kit's rule TM2.bR). This holds for the
power straps too. Over the block a ``VSS`` strap and the next ``VDD`` strap
are 50.4 um apart centre to centre, so each strap can be at most 45.4 um
wide. The block's own sign-off sees no TopMetal2, so this spacing is yours
to check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Specification's limit
   * - Power at the workload, typical corner (1.20 V, 25 C)
     - 106.4 mW
     - none
   * - Mean supply current at 1.20 V
     - 88.7 mA
     - none
   * - Static IR drop of the block, from the crossings to the cells
     - 0.100% on ``VDD`` (1.20 mV), 0.105% on ``VSS`` (1.27 mV)
     - 3% per rail

The power is the sign-off figure for the sustained workload of the
testbench (30 M events/s per lane), with switching activity from that run
and extracted parasitics. Glitch power is left out, because the activity
comes from a simulation without cell delays. The drop of your grid, from
the pads to the crossings, adds to the block's drop. The sum must stay
within the specification's 3% per rail, which leaves your grid 2.90% on
``VDD`` and 2.89% on ``VSS``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - Source in the chip
   * - ``core_clk``
     - south, 1,092.0 um
     - 137.5 MHz (7.272 ns)
     - chip clock pad
   * - ``lane_clk0`` to ``lane_clk3``
     - west, beside each lane's pins
     - 62.5 MHz +/-300 ppm (timed at 15.995 ns)
     - front-end clock and data recovery of each lane
   * - ``reg_clk``
     - west, 346.5 um
     - 25 MHz (40 ns)
     - housekeeping clock

The clocks are asynchronous to each other in ``func``, and every crossing
inside the block is synchronized. In scan shift every clock pin must carry
the chip's 25 MHz test clock. Each scan chain lies inside one clock domain,
so the six clock pins need not be balanced against each other in shift.

Each clock pin of the timing models carries the block's insertion delay as
its minimum and maximum clock tree path. The same figures, with the mean
arrival that the port budgets count from, are in ``dmap_clocks.txt``.
They are rising-edge arrivals at every register clock pin, flip-flops and
SRAM clock pins alike, on extracted wires and without derates, with a
0.1 ns transition at the clock pin and no driving cell, so your clock
driver adds its own delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow: min / mean / max (ns)
     - Typical: mean (ns)
     - Fast: mean (ns)
   * - ``core_clk``
     - 1.879 / 2.053 / 2.412
     - 1.353
     - 0.963
   * - ``lane_clk0``
     - 1.050 / 1.129 / 1.171
     - 0.748
     - 0.527
   * - ``lane_clk1``
     - 0.994 / 1.011 / 1.041
     - 0.669
     - 0.469
   * - ``lane_clk2``
     - 1.008 / 1.042 / 1.105
     - 0.689
     - 0.482
   * - ``lane_clk3``
     - 1.017 / 1.059 / 1.115
     - 0.702
     - 0.493
   * - ``reg_clk``
     - 0.796 / 0.820 / 0.852
     - 0.556
     - 0.405

The latest arrival, 2.412 ns on ``core_clk`` at the slow corner, is
0.288 ns inside the specification's 2.7 ns insertion cap. The spread from
the earliest to the latest register is 0.533 ns on ``core_clk`` against the
specification's 0.6 ns skew, and at most 0.121 ns on a lane clock
(``lane_clk0``) against 0.5 ns.

What your clock trees must provide:

* ``core_clk``: your registers that exchange data with the block
  (``llr_*``, ``mon_in`` and ``mon_out``) must see the clock at the block's
  mean arrival, so the chip's tree must reach the ``core_clk`` pin about
  2.1 ns at the slow corner ahead of those registers. The port budgets below
  count from that mean.
* ``lane_clk0`` to ``lane_clk3``: lane data and valid are timed at the pins
  against the lane clock at its own pin. Route each lane's clock and data
  from the front end with matched delay, so that data change only between
  0.8 and 7.2 ns after the clock edge at the block's pins. The lane clocks
  need no balancing with any other clock.
* ``reg_clk``: balance the register port's master to the block's mean
  arrival (0.82 ns at slow). The 16 ns budgets leave ample room. The
  register port's held flops sit beside the register decode in the middle
  of the core, so its tree is deeper than its 58 registers suggest.
* Scan shift: switch every clock pin to the 25 MHz test clock while
  ``test_mode`` is 1.

Resets
------

Every reset is active low, may be asserted asynchronously, and is released
through a synchronizer inside the block. The clocks named in the table must
run during the reset. With ``test_mode`` at 1 the block holds every reset
inactive inside, so the chip's reset pins can stay at any level in scan
test.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
     - Clears
   * - ``core_rst_n``
     - 200 ns
     - ``core_clk`` and the lane clocks
     - all core logic and registers, both sides of every lane buffer, the
       completion queue, ring, scorer and LLR buffer state, after which the
       initialization sweep runs (at most 2,000 ``core_clk`` cycles)
       before the lanes can align
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - 64 ns
     - that lane's clock and ``core_clk``
     - both sides of that lane's buffer, and the lane becomes unaligned
   * - ``reg_rst_n``
     - 200 ns
     - ``reg_clk`` and ``core_clk``
     - the ``reg_clk`` side of the register port and any half-done
       transfer

The codebooks and the log table keep their contents through every reset.
While a reset is asserted and until the logic behind a port has left reset,
that port accepts no transfer. Lane words are dropped, ``reg_ack`` stays
low, and ``llr_valid`` stays low (the raw ``core_rst_n`` clears it at once).

Release 1.5 changes what the register port does around a core reset
(interface specification, Resets). A request that rises within a
``reg_clk`` cycle or two after ``core_rst_n`` falls is passed to the core
and completed as aborted after the reset. When the reset clears a raised
``reg_ack``, the transfer is complete if the master lowers ``reg_req``
before the core runs again, and is otherwise completed as aborted. The port
accepts transfers one ``reg_clk`` cycle later after the core reset ends.
The window rule of the merge changes too (interface specification, Merge
and alignment), and the front end must send each marker 0 to 2\ :sup:`23` - 1
time units after the one before, as release 1.4 already needed. After an
overflow, a lane aligns only at a marker that its buffer accepted after the
dropped word.

Port budgets
------------

The budgets hold in both modes. Input delays give the time after the clock
edge at which your logic may change an input, and output delays the time
that your logic needs from an output to its capture edge. Apart from the
lanes, they count from the mean clock arrival at the block's registers
(table above).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min / max (ns)
     - Output delay, min / max (ns)
     - Counted from
   * - ``lane_valid``\ N, ``lane_data``\ N
     - ``lane_clk``\ N
     - 0.8 / 7.2
     -
     - the lane clock pin
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 0.0 / 16.0
     -
     - the mean arrival
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 0.0 / 16.0
     - the mean arrival
   * - ``llr_ready``
     - ``core_clk``
     - 0.0 / 3.3
     -
     - the mean arrival
   * - ``llr_valid``, ``llr_data``
     - ``core_clk``
     -
     - 0.0 / 2.9
     - the mean arrival
   * - ``mon_in``
     - ``core_clk``
     - 0.0 / 3.6
     -
     - the mean arrival
   * - ``mon_out``
     - ``core_clk``
     -
     - 0.0 / 4.0
     - the mean arrival
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 0.0 / 25% of the period
     - 0.0 / 25% of the period
     - the mean arrival

Every input is timed as driven by ``sg13g2_buf_4``, and every output as
driving 10 fF. The resets, ``test_mode`` and ``scan_en`` are not timed
against a clock. Inside the block every path from a reset pin is bounded to
5.0 ns.

The hand-off constraints (``dmap_func.sdc`` and ``dmap_shift.sdc`` in
``build/dmap/views/``) hold the clocks, the budgets and the crossing
exceptions of each mode. They name the register of each clock whose arrival
is nearest the mean at the slow and fast corners, and give every budget
with that register's clock pin as its reference pin, so you can read them
in any STA session on the block's netlist.

Monitor bus
-----------

``mon_in[143:0]`` enters on the north edge over the monitor slice, a strip
of the core 90 um wide that holds no SRAM. The first register stage sits in
the top 220 um of the slice and the second in the bottom 220 um, and
``mon_out[143:0]`` leaves on the south edge below it. ``mon_out`` repeats
``mon_in`` exactly two ``core_clk`` cycles later, with no reset and no
enable. Both stages are on scan chains.

.. list-table::
   :header-rows: 1

   * - Figure, against the ``core_clk`` pin, every bit
     - Slow
     - Fast
   * - ``mon_in`` setup at the pin
     - -0.95 to -0.57 ns
     - -0.48 to -0.35 ns
   * - ``mon_in`` hold at the pin
     - 0.67 to 1.03 ns
     - 0.39 to 0.51 ns
   * - ``mon_out`` clock to output at 10 fF
     - 2.53 to 2.88 ns
     - 1.16 to 1.27 ns

The figures are flat timing of the block's netlist with its parasitics, at a
0.1 ns input transition, without derates or a driving cell (the flat
measurement of the model check, ``scripts/model_vs_flat.tcl``, in the
sign-off run). The timing models of that run give the same within 2 ps.
The negative setup and the hold are the core tree's insertion delay seen
from the pin. A front-end register clocked at the block's mean arrival meets
both with the 3.6 ns budget. The recorder is far from the block, so its path
from ``mon_out`` gets the larger 4.0 ns budget. Note that this bus crosses
the block's west-to-east data flow on the same layers inside the block, and
nothing of it is routed in the chip over the block.

Scan and test
-------------

Set ``test_mode`` to 1 for every scan operation and to 0 in functional
operation. ``scan_en`` = 1 shifts every chain by one flip-flop on each rising
edge of its clock. Every flip-flop is a scan flip-flop. Each chain lies
inside one clock domain, so no lockup latch is needed as long as every
clock pin carries the test clock. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops per chain
   * - 0 to 3
     - ``lane_clk0`` to ``lane_clk3``
     - 523 on chains 0, 1 and 3, 522 on chain 2
   * - 4
     - ``reg_clk``
     - 58
   * - 5 to 16
     - ``core_clk``
     - 595 or 596

The longest chain, 596 flip-flops, is within the specification's limit of
about 600. The flow writes the first and last flip-flop of every chain to
``reports/scan_chains.rpt`` in its build folder.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/dmap/views/``, and ``make views-commit`` copies those marked
committed below into ``views/``. The sign-off check ``rebuilt`` holds the
committed files equal to those that a rebuild writes. The committed views
are those of release 1.6, written by its build and held equal by its
sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dmap.gds``
     - layout
   * - ``dmap.lef``
     - abstract (committed)
   * - ``dmap.v``, ``dmap_pg.v``
     - netlist without and with supply pins (fill cells left out of the
       latter)
   * - ``dmap_slow.spef``, ``dmap_typ.spef``, ``dmap_fast.spef``
     - parasitics (the slow and fast files are the extraction with its
       capacitance scaled by 1.12 and 0.88, as the block was signed off,
       because the kit's extraction rules are nominal only)
   * - ``dmap_func.sdc``, ``dmap_shift.sdc``
     - constraints of both modes
   * - ``dmap_slow.lib``, ``dmap_typ.lib``, ``dmap_fast.lib``
     - timing model of the functional mode at each corner (committed)
   * - ``dmap_clocks.txt``
     - insertion delay table (committed)
   * - ``dmap_pins.txt``
     - pin order table (committed)

Each timing model is written in an OpenROAD session that holds only its own
corner. With several corners loaded, the fast model would get the slow
corner's clock-to-output delays and hide hold misses. The models are
characterized with a 0.1 ns transition on every input and without the
constraints' driving cell, derates or clock uncertainty, so that your
timer adds your own drivers once. Each output pin carries the capacitance
of the wire between the block's port buffer and the pin, and your timer
adds it to the load you give it.

``make model-check-views`` compares every port arc of the three models
(setup and hold of each input, clock to output of each output, minimum and
maximum, rise and fall) with flat timing of the block's netlist and the
same corner's parasitics, at the same input transition and a 10 fF load.
It fails when a model arc is optimistic by more than 10 ps or pessimistic
by more than 0.1 ns.

What was not checked
--------------------

* The SRAMs are black boxes in the block's DRC and LVS. Their layout is the
  kit's and was not checked again inside the block.
* The block has no metal fill, and its DRC does not check density. Density
  is left to the chip's fill, which must cover the block.
* The timing models were compared with flat timing of the block, every
  port arc at the slow, typical and fast corners (``make
  model-check-views``, 2,258 arcs a corner in 146 groups of bus bits). In
  the sign-off run every model arc lay within 2 ps of flat timing, and the
  check passed at all three corners.
  The arcs of ``scan_en`` and ``test_mode``, which are constant in the
  functional mode, and the clock tree paths were not compared.
* The timing models cover the functional mode only. The shift mode was
  timed on the flat block at sign-off.
* The abstract carries no antenna figures, so a chip router that reads it
  sees neither the gates behind the block's input pins nor the drivers
  behind its outputs. Treat the block as any hardened block: put a diode
  beside each of its input pins and beside each gate that its outputs
  drive. Inside the block, release 1.6 has a diode beside each SRAM input
  that logic, a port or a clock drives and beside each gate that an SRAM
  output drives (plan, Floorplan), and its GDS was judged by the strict
  antenna check, which counts the SRAMs' own metal and gates (``make
  antenna-strict``): no gate over the limit in release 1.6's sign-off run. Release 1.5's layout has no such diodes,
  and its GDS was not judged by that check.
* The block is signed off by the sign-off run of release 1.6 (``SIGNOFF
  PASS``, setup 0.167 ns at slow, hold 0.050 ns at fast).
  Release 1.6 has release 1.5's RTL. Release 1.5
  fixes design review findings D8 to D10 and E10, which layouts of release
  1.4 still carry: the first two concern a lane that is silent but out of
  reset for about 8 ms or longer, the third a core reset inside a setup
  window of the register port, and E10 the alignment of a lane after an
  overflow. A chip that holds a layout of release 1.4 should see the design
  review before relying on event order.
