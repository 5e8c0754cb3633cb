Release 1.5
===========

Release 1.5 lays out the RTL of design review rows D8 to D10 and E10 and the
bound on the synchronizer stages in a new run from synthesis. The ECO of
rows D8 to D10 on release 1.4's layout (run record "Functional ECO, first
development run") was dropped for it, since the overflow fix of row E10
and the constraint change reach cells that the ECO would have had to
rebuild, and the ECO's first run had left 2,183 nets unrouted.

First development run
---------------------

A fresh clone of a5444b0 ran ``make place gds views`` on 8 threads. The
placed design met setup at the slow corner (-0.002 ns on
``u_lane_buffer3.head_word[3]``) and so did the clock tree (-0.001 ns).
Global routing then found the scorer's metric multiplexers far slower than
their estimates::

    Timing after grt_routed
    slow   setup     -3.774    -257.039
    ...
    final |      16 |     724 |        0 |      0 |   142 |    +0.2% |   -3.349 | ... | u_symbol_scorer.d_metric_a_q\[2\]\[1\]$_DFF_P_/D

and the first timing ECO started at -6.885 ns and stopped at -5.489 ns,
with ``makeBufferedNet failed`` (RSZ-0075) on the worst drivers.

The worst path ran from ``u_symbol_scorer.c_tag_q`` through 12 placement
and wire buffers to ``_49842_``, a ``sg13g2_nand3_1`` at (1,847, 1,145) um,
whose only load ``_49843_`` sat at (1,854, 1,028) um. Codebook0 lies
between them (x 1,365 to 2,150 um, y 1,065 to 1,129 um) and blocks Metal1 to
Metal4, and Metal5 runs across it, so the net went round the codebook's
east end: global routing gave it a wire buffer at (2,159, 1,021) um, and the
routed net loaded the nand3 with 0.50 pF at a slew of 6.7 ns. On the tree
stage's database, 307 nets had pins on both sides of codebook0, with 571
pins above it between x = 1,300 and 2,000 um. Global placement had put
scorer cells in the band between codebook0 and the north macros, where the
floorplan already cut back the rows east of the log table for the same
reason. The run was stopped in the second timing ECO round.

The synchronizer bound
----------------------

The Gray-bus report's new section, tried on that run's routed database,
found 63 of the 71 synchronizer bits unbounded: synthesis names the second
stage of ``sync_2ff`` after its output ``q``, and the constraint's pattern
``*_sync.stage2_q*/D`` matched nothing (``STA-0363`` in every stage's log).
Without the bound the worst stage pair took 0.969 ns with setup. The
pattern is now ``*_sync.q*/D``, and the bound 1.2 ns (3b6655a).

Keeping the scorer under codebook0
----------------------------------

Two floorplans ran side by side on 8 threads each from a clone of 5ccd98f:
(a) rows cut back above codebook0 east of the hit-count RAM, and (b) rows
cut back over the whole band above codebook0. A first pair stopped at the
placement check, because the bin under the log table lost its spare
cluster (34 clusters for 35 bins); the spare stage now takes such a bin's
cluster from within half a bin of it (5ccd98f).

.. list-table::
   :header-rows: 1

   * - Figure
     - first development run
     - (a) east of the hit-count RAM
     - (b) whole band
   * - nets across codebook0, placed
     - 307 (tree stage)
     - 174, all west of x = 1,700 um
     - 19
   * - setup, placed (estimate)
     - -0.002 ns
     - 0.077 ns
     - -0.250 ns
   * - setup after the clock tree
     - -0.001 ns
     - -0.084 ns
     - -0.041 ns
   * - setup on global routes, before repair
     - -3.774 ns
     - -1.561 ns
     - -2.322 ns
   * - setup after global routing's repair
     - -3.349 ns
     - -0.149 ns (TNS -0.266 ns)
     - -0.728 ns (TNS -9.858 ns)

The whole-band cut took the weighting logic away from the hit-count RAM's
pins east of x = 1,365 um and left the scorer's maximum tree at -0.56 ns
after repair. Floorplan (a) went on, and (b) was stopped.

Development run of floorplan (a)
--------------------------------

Floorplan (a) ran on from global routing in the same clone, on 8 threads:
detailed routing 1,544 s with 0 violations, timing ECO rounds of 1,122 and
551 s. The second round's repair reached +0.061 ns on its estimate, and the
final stage's extraction gave::

    Timing after final
    slow   setup     -0.057      -0.057      (u_lane_buffer0.head_word[17])
    fast   hold       0.050       0.000

The path runs from ``u_lane_buffer0.head_word[25]`` through the merge's
epoch compare of the unaligned-lane logic to the pop, the read pointer and
the head register's word multiplexer; its rerouted wire buffers took back
what the repair had gained. A third ECO round went into the flow (7511f48)
and ran from the second round's database (562 s): its repair reached
+0.021 ns on the estimate, and the final stage gave -0.055 ns on
``u_flux_update.log_data_q[13]`` and -0.050 ns on the same head-word path.
The log table's read data left the RAM 5.45 ns after its clock and spent
1.0 ns on the wire to ``log_data_q``, which global placement had put west of
the cut rows, away from the table's pins.

Sign-off of that layout
-----------------------

The sign-off command ran on 7 threads on that build, with its views copied
into the clone's ``views/`` and the narrowed register waiver of
``signoff/dmap_shared.toml``, and ended::

    SIGNOFF FAIL dmap (not signed off): 27 passed; failed: slack, electrical, record;
    not applicable: lock, frozen, levels, faults

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
          u_flux_update.u_log_table.u_sram/A_DOUT[15] 117.6 fF (at most 64), .../A_DOUT[14] 67.08 fF
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.055084 ns (at least 0),
          u_flux_update.u_log_table.u_sram/A_DOUT[13] to u_flux_update.log_data_q[13]$_DFF_P_/D;
          2 of 19165 endpoints miss, by 0.1044 ns in all

``record`` failed only because the run was not recorded (cell area
1,291,200 um2, wire length 5,138,100 um, 30 exceptions and 1,542 excepted
endpoints against release 1.4's figures). Every other check passed,
``rtl`` among them with the narrowed waiver (6 of 6), ``drc`` and ``lvs``,
``crossings`` (10 of 10), ``mutants``, ``gatesim``, ``coverage``,
``power`` (105.91 mW) and ``ir``. Hold was 0.050 ns, and synthesis gave
51,696 cells (``synth_cells``).

The Gray-bus report (``make gray-bus-report``) passed at both corners on
that layout: every synchronizer pair within the 1.2 ns bound, the stages
0.33 to 0.39 ns apart, and the worst resolution time 6.471 ns
(``u_reg_port.u_reg_reset_sync``) on ``core_clk``. ``make sync-mtbf-layout``
gave the block 10^11.81 years.

Next floorplan
--------------

A strip of 30 um of rows under the log table keeps its registers beside
the table's pins, and the timing ECO now aims 0.15 ns past zero, since the
rerouted nets of the repaired paths had taken back 0.07 to 0.12 ns
(dfcd39a). A fresh clone of dfcd39a ran ``make place gds views`` on 8
threads while the sign-off command ran on the build above.

.. list-table::
   :header-rows: 1

   * - Figure
     - 7511f48
     - dfcd39a
   * - setup, placed (estimate)
     - 0.077 ns
     - 0.096 ns
   * - setup after global routing's repair
     - -0.149 ns
     - 0.105 ns
   * - setup at the start of the ECO rounds
     - -0.096, -0.178, -0.057 ns
     - 0.016, 0.231, 0.231 ns
   * - setup, hold in the flow's final report
     - -0.055 ns, 0.050 ns fast
     - 0.232 ns, 0.051 ns fast
   * - detailed route violations
     - 0
     - 0

Stage times: global placement 153, detailed placement
96, clock tree 266 and mirroring 82, global route
893, detailed route 1607, ECO rounds 1144, 917 and
537, final 146, seconds each. Its views are committed in
``views/``. The sign-off command's ``slack`` and ``electrical`` checks,
run alone on that build (``--only slack,electrical``, 12 threads, its own
output folder), passed::

    PASS  electrical   19 of 19 items passed, 137 s
    PASS  slack        36 of 36 items passed, 137 s
    figures: period_ns=7.272 setup_slack_ns=0.23151 hold_slack_ns=0.05088

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of ecea607,
whose flow inputs are those of dfcd39a, with ``build/`` under /var/cache
and 8 threads, uninterrupted, from 14:29 to 17:20 UTC on 2026-12-27.

Every database of the release run, from ``1_synth.odb`` to ``9_3_eco.odb``
and ``final/6_final.odb``, is the same byte for byte as the development
run's (``cmp``), and so are the final netlist and the six committed views.
The parasitics differ only in their date line, and the GDS files only in
the time stamps of their library and cell headers (records BGNLIB and
BGNSTR).

The sign-off command ran on 7 threads beside the own checks and ended::

    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, levels, faults, record

    figures: bench_symbol_cycles=64 bench_llr_latency_cycles=92 synth_cells=51696
    die_area_um2=3.2192e+06 core_area_um2=3.1403e+06 cell_area_um2=1.2938e+06
    wire_length_um=5.1692e+06 power_mw=106.42 period_ns=7.272 setup_slack_ns=0.23151
    hold_slack_ns=0.05088 timed_endpoints=40107 exceptions=30 excepted_endpoints=1542
    max_delays_ns=6.2 llr_latency_over_symbol=28

Every own check and self-test passed. Of the layout
(``build/dmap/logs/own_checks_signoff.txt``)::

    scan-sim passed in 78 s
    gray-bus-report passed in 137 s
    sync-mtbf-layout passed in 1 s
    clock-tree-report passed in 130 s
    utilization-check passed in 4 s
    no-topmetal2 passed in 2 s
    model-check-views passed in 95 s
    workload-long-netlist passed in 450 s
    workload-seeds-netlist passed in 2372 s
    lane-occupancy passed in 148 s
    scan-sim-selftest passed in 191 s
    layout-checks-selftest passed in 221 s
    sync-mtbf-layout-selftest passed in 0 s
    check-floorplan-selftest passed in 159 s
    model-check-views-selftest passed in 82 s
    lane-occupancy-selftest passed in 27 s
    signoff_command passed in 4097 s

and of the RTL, beside the flow (``build/dmap/logs/own_checks_rtl.txt``)::

    four-state passed in 3 s
    workload-long passed in 285 s
    lost-marker-seeds passed in 293 s
    merge-proofs passed in 989 s
    reg-port-reset passed in 1 s
    four-state-selftest passed in 5 s
    workload-long-selftest passed in 526 s
    workload-seeds-selftest passed in 8 s
    merge-proofs-selftest passed in 76 s
    reg-port-reset-selftest passed in 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of release 1.5
     - Release run of release 1.4
   * - setup slack, slow
     - 0.232 ns (``u_symbol_scorer.f_sum_q[41]`` to ``maximum_q[0][102]``)
     - 0.058 ns
   * - hold slack, fast
     - 0.051 ns
     - 0.050 ns
   * - clock pin slew, typical (limit 150 ps)
     - 81.5 ps (``u_reg_port.u_ack_sync.q``)
     - 98.7 ps
   * - SRAM input slew, slow (limit 0.595 ns)
     - 0.512 ns (``u_ring_bank_a`` ``B_DIN[8]``)
     - 0.446 ns
   * - power at the workload, typical
     - 106.4 mW
     - 105.3 mW
   * - IR drop, VDD / VSS
     - 0.108% / 0.106%
     - 0.142% / 0.145%
   * - cell area
     - 1,293,805 um2
     - 1,258,954 um2
   * - core_clk insertion / skew, slow
     - 2.574 / 0.468 ns
     - 2.542 / 0.461 ns
   * - held address / write data skew, slow
     - 0.304 / 0.275 ns
     - 0.285 / 0.234 ns
   * - synchronizer stages, delay / setup, slow (bound 1.2 ns together)
     - 0.33 to 0.45 / at most 0.39 ns
     - not bounded
   * - block synchronizer MTBF, slow
     - 10^11.71 years
     - not measured on the layout
   * - timing models against flat timing
     - within 2 ps
     - within 2 ps
   * - coverage, lines / branches
     - 99.88% / 98.93%
     - 100% / 98.92%

The two lines that no bench run reaches are lines 147 and 148 of
``rtl/reg_port.sv``: the acknowledge phase left to the release phase when a
core reset has stopped the core and the master has already lowered
``reg_req`` (row D10). The sign-off command counts coverage over the bench
runs only; whether the register port's reset bench (``make
reg-port-reset``), which is not counted, reaches them was not measured.

Stage times of the release run, on 8 threads while the RTL's own checks
ran beside it: synthesis 59 s, floorplan to grid 29 s, global placement
148 s, detailed placement 107 s, clock tree 340 s, mirroring 93 s, global
route 913 s, detailed route 1,574 s, ECO rounds 1,100, 902 and 470 s,
final 115 s. The sign-off command took 4,097 s while the own checks ran
beside it; the seed sweep on the netlist took 2,372 s, against 1,108 s in
release 1.4's release run.

``signoff run signoff/dmap.toml --release -j 14``, run afterwards on the
release run's build with its own output folder and the run's renewed
``runs/signoff.csv``, took 17 minutes, with the scorer proof below running
beside it, and ended::

    SIGNOFF PASS dmap: 31 passed; not applicable: frozen, levels, faults

Three checks that ``make signoff`` does not run also ran on the same build
and RTL: ``make check-floorplan`` on the release run's
global placement (passed; the farthest standard cell is 319 um from a spare
cluster, against 350 um), ``make scorer-equivalence`` (passed in 343 s:
the scorer survivor's version gives equal outputs apart from
``ring_a_read``) and ``make log-table-equivalence`` (passed in 14 s).
