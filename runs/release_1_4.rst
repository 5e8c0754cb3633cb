Release 1.4
===========

Release 1.4 takes the layout of release 1.3 through the two sign-off misses
that release 1.3 left in ``signoff/pending``: one clock pin over the slew
limit at the typical corner, and a clock tree stage that did not repeat.
The RTL, the constraints' commands, the outline and the limits are those of
release 1.3; the constraints changed in comments only (design review row
D11).

The unrepeated clock tree stage
-------------------------------

Two runs of the clock tree stage (``flow/cts.tcl`` of release 1.3, with
two extra ``write_db`` calls) ran side by side from release 1.3's detailed
placement, each on 8 threads. The databases written before the last
legalization and before ``optimize_mirroring`` were the same byte for byte
in both, and the mirroring then ended apart, as in release 1.3's two runs::

    run A   DPL-0020 Mirrored 28439 instances   DPL-0022 HPWL after 4194754.9 u
    run B   DPL-0020 Mirrored 28439 instances   DPL-0022 HPWL after 4194768.8 u

``optimize_mirroring`` alone, in a new session on a database read from
disk, gave one result in every run: four runs on release 1.3's final tree
database (two on 1 thread, two on 8) wrote the same placement, and three
runs on run A's database from before the mirroring each ended at
4,194,754.9 um and wrote the same database byte for byte. The result
therefore depends on what the session did before, not on the database; the
tool's source is not on this machine, so the cause inside it was not found.

The mirroring now runs in a stage of its own, ``flow/cts_mirror.tcl``
(``7_1_cts.odb`` to ``7_cts.odb``), from a database read afresh. Run on the
development run's legalized tree, that stage wrote a database the same byte
for byte as the development run's own.

The clock-pin slew
------------------

``hang_branch_sinks_on_leaves`` (``flow/common.tcl``) now also recognizes
the branch nets of a gated clock's tree, which the tree builder names
``clknet_L_N__leaf_ROOT``. In the development run it moved 53 registers
from branch nets onto leaves, against 38 in release 1.3: the 15 more hung
on branch nets of ``u_symbol_scorer.eval_clk`` and
``u_symbol_scorer.maximum_clk``, ``maximum_q[0][65]`` among them (56 um
from its new leaf buffer).

Development run
---------------

A fresh clone of 0e2d6f9 ran ``make gds views`` on 8 threads, with
``build/`` under /var/cache. Its synthesis to detailed placement databases
were copied from release 1.3's release run, since no input of those stages
had changed but a comment in the constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Development run of 0e2d6f9
   * - setup slack, slow (flow's final report, 5% derates)
     - 0.058 ns
   * - hold slack, slow / fast (flow's final report)
     - 0.052 / 0.050 ns
   * - core_clk insertion (mean) / skew, slow (flow's final report)
     - 2.330 / 0.495 ns
   * - detailed route violations
     - 0
   * - stage times
     - clock tree 357 s, mirroring 62 s, global route 445 s, detailed
       route 1,460 s, ECO rounds 1,120 and 396 s

The sign-off command ran on that build (``signoff run`` on 7 threads, its
own output folder) while the first release run's flow ran beside it::

    SIGNOFF FAIL dmap (not signed off): 28 passed; failed: clocks; open: rebuilt;
    not applicable: lock, frozen, levels, faults

``clocks`` failed only on the pending row itself (``nothing fails under the
pending row dmap:clocks:slew/*: remove the row``); the worst clock pin at
the typical corner was 98.7 ps. ``rebuilt`` was open under its pending row,
because that clone's committed views were still release 1.3's. The pending
list was emptied at 65125c3. The own checks and their self-tests
(``scripts/own_checks.sh own-checks`` and ``own-checks-selftest``) then ran
on the same build and all passed.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 65125c3,
with ``build/`` under /var/cache and 8 threads, uninterrupted. A first
release run of 6ead553 had been stopped in detailed routing when the
development run's sign-off showed that the pending rows themselves would
fail; its databases to global route were the same as the development
run's.

Every database of the release run, from synthesis to the final database,
is the same byte for byte as the development run's (``cmp`` of
``1_synth.odb`` to ``9_2_eco.odb`` and ``final/6_final.odb``), and so are
the six committed views. The GDS files differ only in the stream's time
stamp. The flat timing that the model check measured is the same at all
three corners.

The sign-off command ran on 7 threads beside the own checks and ended::

    SIGNOFF PASS dmap: 29 passed; not applicable: lock, frozen, levels, faults, record

Every own check and self-test passed (``build/dmap/logs/own_checks_signoff.txt``)::

    scan-sim passed in 88 s
    gray-bus-report passed in 120 s
    clock-tree-report passed in 110 s
    utilization-check passed in 4 s
    no-topmetal2 passed in 4 s
    model-check-views passed in 117 s
    four-state passed in 5 s
    workload-long passed in 118 s
    workload-long-netlist passed in 176 s
    workload-seeds-netlist passed in 1108 s
    lane-occupancy passed in 230 s
    lost-marker-seeds passed in 52 s
    scan-sim-selftest passed in 137 s
    layout-checks-selftest passed in 181 s
    four-state-selftest passed in 4 s
    check-floorplan-selftest passed in 140 s
    model-check-views-selftest passed in 62 s
    workload-long-selftest passed in 84 s
    workload-seeds-selftest passed in 4 s
    lane-occupancy-selftest passed in 25 s
    signoff_command passed in 2820 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of release 1.4
     - Release run of release 1.3
   * - setup slack, slow
     - 0.058 ns
     - 0.061 ns
   * - hold slack, fast
     - 0.050 ns
     - 0.053 ns
   * - clock pin slew, typical (limit 150 ps)
     - 98.7 ps (``u_reg_port.reg_rdata[14]``)
     - 175.0 ps, one pin
   * - SRAM input slew, slow (limit 0.595 ns)
     - 0.446 ns
     - 0.497 ns
   * - power at the workload, typical
     - 105.3 mW
     - 105.3 mW
   * - IR drop, VDD / VSS
     - 0.142% / 0.145%
     - 0.128% / 0.146%
   * - cell area
     - 1,258,954 um2
     - 1,259,397 um2
   * - core_clk insertion / skew, slow
     - 2.542 / 0.461 ns
     - 2.580 / 0.523 ns
   * - held address / write data skew, slow
     - 0.285 / 0.234 ns
     - 0.257 / 0.236 ns
   * - timing models against flat timing
     - within 2 ps
     - within 2 ps

Stage times of the release run, on 8 threads while the development run's
sign-off command and own checks shared the machine: synthesis 101 s,
floorplan to grid 52 s, global placement 222 s, detailed placement 88 s,
clock tree 401 s, mirroring 59 s, global route 512 s, detailed route
1,815 s, ECO rounds 1,915 and 614 s, final 102 s. The sign-off command took
2,820 s, most of it DRC, while the own checks ran beside it.

``signoff run signoff/dmap.toml --release -j 14``, run afterwards on the
release run's build with its own output folder and the run's renewed
``runs/signoff.csv``, took 871 s (CI ran beside it for part of that time)
and ended::

    SIGNOFF PASS dmap: 30 passed; not applicable: lock, frozen, levels, faults
