Functional ECO, first development run
=====================================

The first run of the functional ECO (plan, Functional ECO) on release 1.4's
final database, with ``eco/function.patch`` as committed in ac32f9e (the
RTL is the same in every later commit of the patch). It ran on 8 threads in
a clone of the project, from a copy of the release run of release 1.4's
base build, which that run had rebuilt byte for byte from a fresh clone
(run record "Release 1.4"). The machine also ran the bench, mutant and CI
work of the change, at a load of about 10, so the stage times are long.

Patch extraction
----------------

Synthesis of the patched copy gave 51,305 cells and 9,235 registers against
51,032 and 9,230. Of 28,508 endpoints common to both netlists, 24,093 have
cones of the same structure; the Yosys proofs showed 4,357 of the other
4,415 equal and left 58 changed, and 15 endpoints are new. These are
exactly the registers that the RTL change names:

.. list-table::
   :header-rows: 1

   * - Registers
     - Endpoints
   * - ``u_reg_port.held_wdata_q``, ``held_addr_q``, ``held_we_q``,
       ``state_q``, ``req_q``, ``ack_shown_q``, ``reg_rdata``, ``reg_ack``
     - 49
   * - ``u_event_merge.expired_q``, ``covered_q``
     - 5
   * - ``u_lane_buffer0..3.newest_seen_q``
     - 4
   * - new: ``u_lane_buffer0..3.newest_parity_q``, ``u_reg_port.core_running_q``
     - 15 (data, clock and reset of 5 flip-flops)

Placement and routing
---------------------

``eco/insert.tcl`` copied 2,186 cells and legalized 2,171 new ones with
every base cell locked, the farthest 63.7 um from its ideal place, and took
over 20 spare gates (``spare_nand2``, ``nor2``, ``inv``, ``and2``,
``xor2``, ``xnor2``) at 13 to 58 um. No spare flip-flop lay near a new
register, so the five new flip-flops are new scan flip-flops: the four
``newest_parity_q`` on ``core_clk`` leaves ``clknet_leaf_638`` and
``clknet_leaf_616`` in chains 9 and 10, ``core_running_q`` on a ``reg_clk``
leaf in chain 4. The stage checked that every base cell kept its master,
place and orientation.

``eco/route.tcl`` routed the 3,122 touched nets with every other net
keeping its wires. The detailed router went from 8,935 violations to 0 in
eight iterations, and two antenna rounds followed for 12 nets. The stage
took 4,726 s on the loaded machine, most of it in the router's first
iterations.

Timing
------

The first timing round stopped at once: the pattern rule gave the round its
first prerequisite, the script, as the input database. Fixed in 0f81271.

The round then opened at a setup slack of -1.241 ns at the slow corner
(TNS -100.0 ns, 201 endpoints, all ``u_event_merge.head0_q``), hold 0.051
ns. The path runs from ``u_event_merge.presenting[3]`` through a base
``sg13g2_nor2_1`` (``_41425_``) that the copied cones had loaded with 24
pins, 0.206 pF and a slew of 2.618 ns. Repair could not touch it, since the
round holds every base cell and every net that a base cell drives, and
opening those nets did not help either (RSZ-3006: the base loads are
``dont_touch``). The round now puts the new loads of every base net that
took two or more behind a buffer of their own at the driver (606 nets),
and repair works on the new side only.

With 606 such nets buffered at their drivers, the first round added 95
repair buffers in 66 nets, rerouted 1,312 nets (6,378 violations in the
first iteration, 0 in the last) and repaired 5 antenna nets with 7 diodes,
in 3,050 s. The second round's extraction then read setup 0.058 ns and hold
0.051 ns at slow, and hold 0.050 ns at fast, release 1.4's figures. The
round found no base net to buffer, changed 5 cells and rerouted 10 nets.
The first round's isolation had counted antenna diodes as new loads; the
committed script (5b5abb0) leaves them out and numbers later buffers after
the earlier ones, which the second round needed (ODB-0440 on a name taken
in the first round). So the committed script would not repeat this run's
first round exactly.

Sign-off of the development result
----------------------------------

``signoff run signoff/dmap_eco.toml`` ran with ``--only frozen, placement,
antenna, slack, clocks, electrical, routing`` and, separately, ``--only
equiv``, on the final database of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass, 5 of 5 (ports, placement, pins, pin order, outline)
   * - ``placement``, ``antenna``, ``slack``
     - pass (setup 0.058 ns, hold 0.050 ns)
   * - ``routing``
     - fail: 2,183 of 72,317 signal nets open, all of them nets of the
       patch (for example ``eco_net_2183``, whose load
       ``u_lane_buffer3.newest_parity_q/D`` does not reach its driver)
   * - ``electrical``
     - fail: 64 pins over the fanout limit of 8 at every corner, base
       drivers with 8 loads of their own and one new load
   * - ``equiv``
     - fail: ``u_reg_port.aborted_q``, whose next state the RTL change does
       alter, was not among the extracted endpoints; the other 9,234
       registers match

The open nets mean that the detailed router left the patch's nets without
wires although it reported no violation. The routing stage already counted
about 2,450 touched nets without a global-routing guide in the database and
only printed that count; those nets were never routed. The slack figures
therefore rest on unrouted nets and say nothing about the ECO's timing.

Next steps
----------

* Route the touched nets with guides: fail the routing stage when a touched
  net has no guide or stays open, and give the incremental global routing
  the new nets themselves.
* Find why the extraction's proof took ``u_reg_port.aborted_q`` as equal,
  and make the extraction fail when a register named in the RTL change is
  not among the changed endpoints.
* Keep a base driver at the fanout limit by putting a new load behind a
  buffer together with base loads, or by moving base loads off it.
* Then run the whole ECO again, its views and ``make eco-signoff``, and the
  release run.

What was not run
----------------

The ECO's views, the remaining sign-off checks (bench on the netlist, DRC,
LVS, power, IR drop, crossings and the rest) and the own checks of the ECO
layout were not run on this result.
