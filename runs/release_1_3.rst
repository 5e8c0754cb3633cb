Release 1.3
===========

Release 1.3 takes the lane-crossing change (run record "Lane-buffer margin"),
the single-flop ``reg_ack`` and ``llr_valid``, the hand-off models without
the input driving cell and the spare cells to a signed-off layout. The
outline, constraints and limits are those of release 1.2.

Development runs
----------------

Each development run took a fresh clone of the commit in the table, with
``build/`` under /var/cache and 8 threads, through ``make gds``. Five were
stopped before the GDS, each at the stage that decided the next change.

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Finding
     - Change that followed
   * - 508545d
     - clock tree
     - none; the RTL changed for the timing models
     - ``reg_ack`` and ``llr_valid`` from flip-flops of their own
   * - daddc24
     - detailed placement
     - sign-off's crossings check on the placed database: the raw core
       reset reached ``llr_valid``'s flip-flop without a synchronizer chain
     - a reset synchronizer with asynchronous assertion clears it
   * - 60a7078
     - detailed placement
     - -0.124 ns on ``u_event_merge.limit_q`` (26 endpoints), the limit
       subtracted after the pick of the newest time stamp
     - the subtraction moved beside the compares
   * - 1df644b
     - global route
     - -0.499 ns on ``u_lane_buffer0.head_word`` from lane 3's flush through
       the new expiry check, the marker wait and the read multiplexer;
       -0.28 ns on ``limit_q``
     - the marker wait takes the expiry before the check; one limit
       register per lane, no pick
   * - 723cce7
     - clock tree
     - -0.819 ns on the merge's order bits from ``u_lane_buffer1.head_word``
       through a weak gate on a long net, with the head register fed by two
       multiplexers
     - one multiplexer again (ca37908)

The run of ca37908 met setup after the clock tree (0.159 ns) and at global
route (-0.029 ns on one endpoint), but the first ECO round read -0.682 ns
on the extracted wires, on the scorer's ``d_metric`` registers::

    1    0.080    1.221    1.047    5.219 ^ _48821_/Y (sg13g2_o21ai_1)
                                    -0.682   slack (VIOLATED)

An ``sg13g2_o21ai_1``, which has no larger size, drove 80 fF of routed
wire. Setup repair then stopped with ``RSZ-0074`` (``found route to 1 pins,
expected 6``) on a net of a placement buffer and six loads, when it tried
to buffer. Five ECO variants were tried on that run's routed database, and the last is the flow's:

.. list-table::
   :header-rows: 1

   * - Variant
     - Result
   * - close and reopen the incremental route between slew and setup repair
     - ``RSZ-0074`` on the same net
   * - repairs on placement parasitics alone
     - ran, but saw -0.24 ns where the extraction had -0.68 ns; -0.617 ns
       after the round
   * - placement estimates for changed nets, a fresh global route of every
       net
     - ``RSZ-0074`` on the same net
   * - repairs outside the incremental mode
     - signal 11 in the router's dirty-net callback, from a pin swap
   * - transitions above 0.75 ns repaired in the ECO session, setup repair
       retried without buffering if it stops with an error (commit ed81cfc)
     - 858 slew misses, 715 buffers in 506 nets; setup +0.057 ns and hold
       +0.044 / +0.035 ns on the extraction after the first round

The development run of ed81cfc continued from that run's detailed routing
to the GDS and the views: setup 0.055 ns and hold 0.055 / 0.054 ns in the
flow's final report, and ``make model-check-views`` passed every arc. Its
views were committed at 171ec7f. The sign-off command and the own checks
then ran on that build (``make signoff NUM_CORES=6``, without
``--record``)::

    SIGNOFF FAIL dmap (not signed off): 28 passed; failed: clocks, record;
    not applicable: lock, frozen, levels, faults
    FAIL  clocks       38 of 40 items passed
          fail slew/func/typ_1p20V_25C: 166.22 ps (at most 150),
          u_symbol_scorer.maximum_q[0][62]$_DFF_P_/CLK; 2 of 9265 pins over

``record`` failed only because ``runs/signoff.csv`` still held release
1.2's figures. Every own check and self-test passed, the long workload at
seeds 1 to 25 on the RTL and at seeds 13, 22 and 23 on the netlist among
them.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of 171ec7f,
with ``build/`` under /var/cache and 8 threads. Synthesis, global and
detailed placement wrote the same databases as the development run, byte
for byte, but the clock tree stage did not. Its last detailed placement
mirrored as many instances and ended at a different wire length::

    development run   DPL-0020 Mirrored 28439 instances   DPL-0022 HPWL after 4194768.8 u
    release run       DPL-0020 Mirrored 28439 instances   DPL-0022 HPWL after 4194754.9 u

From there the layouts differ, and sign-off's ``rebuilt`` check failed on
the three timing models and the clock table, which had come from the
development run. The views of the release run are committed since, and
``signoff/pending`` lists both misses.

The sign-off command of the release run ended::

    SIGNOFF FAIL dmap (not signed off): 27 passed; failed: clocks, rebuilt;
    not applicable: lock, frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - Development run
   * - setup slack, slow
     - 0.061 ns
     - 0.055 ns
   * - hold slack, fast
     - 0.053 ns
     - 0.054 ns
   * - clock pin slew, typical (limit 150 ps)
     - 175.0 ps, one pin
     - 166.2 ps, two pins
   * - SRAM input slew, slow (limit 0.595 ns)
     - 0.497 ns
     - 0.467 ns
   * - power at the workload, typical
     - 105.3 mW
     - 105.3 mW
   * - IR drop, VDD / VSS
     - 0.128% / 0.146%
     - 0.127% / 0.143%
   * - cell area
     - 1,259,397 um2
     - 1,258,985 um2
   * - core_clk insertion / skew, slow
     - 2.580 / 0.523 ns
     - 2.608 / 0.535 ns
   * - held address / write data skew, slow
     - 0.257 / 0.236 ns
     - 0.283 / 0.222 ns
   * - timing models against flat timing
     - within 2 ps
     - within 2 ps

Stage times of the release run, on 8 threads while other runs shared the
machine: synthesis 67 s, floorplan to grid 29 s, global placement 198 s,
detailed placement 101 s, clock tree 294 s, global route 428 s, detailed
route 2,086 s, ECO rounds 1,215 and 1,104 s, final 90 s, and 2,691 s for
the sign-off command, most of it DRC.

The gray-bus, clock-tree, utilization and model checks, and the seed sweep
with the netlist at seeds 13, 22 and 23, ran on the release build while its
sign-off command ran, from the same clone, and all passed. In
``make signoff`` itself the own checks up to the long workload on the
netlist passed (scan shift, gray bus, clock tree, utilization, TopMetal2,
model check, four-state, long workload on the RTL and the netlist). The
seed sweep then failed when the machine's disk filled up with the session's
other runs (no space left on device), and every check after it failed at
once for the same reason. Those checks and all self-tests passed on the
development run's build; on the release build they were not repeated. Why ``optimize_mirroring`` differs
between two runs of the same database at the same thread count was not
found; release 1.2's runs had repeated.

The clock-pin miss
------------------

In the release run one pin, ``u_symbol_scorer.maximum_q[0][65]``, has
175.0 ps at the typical corner. In the development run
``u_symbol_scorer.maximum_q[0][62]`` (166.2 ps) hung on
``clknet_4_3__leaf_u_symbol_scorer.maximum_clk``, a branch net of the gated clock's tree that
runs 276 um from its buffer to four leaf buffers. The flow moves registers
off branch nets onto the nearest leaf (``hang_branch_sinks_on_leaves`` in
``flow/common.tcl``), but it recognizes branch nets by the name
``clknet_L_N_M_ROOT`` and misses this form. Release 1.2's tree had no
register there. A one-line fix of the name pattern is kept unapplied as
``runs/gated_branch_sinks.diff``, because applying it changes the clock
tree and so the layout that release 1.3 signed off; it has not been through
a layout run. (Release 1.4 applied it, and the file was removed; run record
"Release 1.4".)
