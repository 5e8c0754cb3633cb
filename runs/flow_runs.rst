Flow runs
=========

Each row is one run of the project's flow that decided something. Timing is
at slow_1p08V_125C with the functional constraints and estimated parasitics.
Rows from the clock tree on give setup and hold after the tree stage at the
slow and fast corners, from placement parasitics with the tree propagated,
unless the row names routed wires or sign-off. The records beside this table
give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Metal5 straps across the core
     - development netlist
     - power grid, stopped after 10 min
     - not run
     - not run
     - not run
     - not run
     - not run
     - 589,852
     - Power grid: Metal5 straps over the SRAMs
   * - Metal5 over the SRAMs, 40.32 um pitch
     - P = 6
     - power grid, failed (PSM-0069)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,025,497
     - Power grid: Metal5 straps over the SRAMs
   * - first placement
     - P = 6
     - detailed placement
     - -6.581
     - -4975.8
     - not run
     - congestion 1.13 (global placement estimate)
     - not run
     - 1,062,614
     - Placement: timing at the slow corner
   * - with ``repair_timing``
     - P = 6
     - detailed placement
     - -2.533
     - -77.7
     - not run
     - congestion 1.13 (estimate)
     - not run
     - 1,072,621
     - Placement: timing at the slow corner
   * - blockages over the macro halos
     - P = 4
     - global placement, failed (GPL-0305, GPL-0307)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 975,628
     - Global placement: monitor fences and macro halos
   * - current
     - P = 4
     - detailed placement, and a trial global route
     - -0.044
     - -0.096
     - not run
     - global route: 33 (Metal3 8, Metal4 3, Metal5 22)
     - not run
     - 1,077,819
     - Placement: timing at the slow corner
   * - clean build
     - P = 4
     - detailed placement
     - -0.062
     - -0.088
     - not run
     - congestion 1.15 (estimate)
     - not run
     - 1,075,217
     - Placement: timing at the slow corner
   * - merge with buffered-word cover (commit 45e7449)
     - P = 4
     - detailed placement
     - -0.057
     - -0.057
     - not run
     - not run
     - not run
     - 1,095,393
     - Placement: timing at the slow corner

   * - clock tree, codebooks at the halo
     - P = 4
     - global route, failed (GRT-0116)
     - -0.088 slow, 1.513 fast (tree)
     - -0.096
     - 0.096 slow, 0.065 fast (tree)
     - 293 (Metal3 16, Metal4 228, Metal5 49)
     - not run
     - 1,272,760
     - Clock tree and global routing
   * - 30 um channel east of each codebook, tree buffers every 200 um
     - P = 4
     - global route, failed (GRT-0116)
     - 0.015 slow, 1.494 fast (tree)
     - 0.000
     - 0.089 slow, 0.069 fast (tree)
     - 2 (Metal3)
     - not run
     - 1,243,907
     - Clock tree and global routing
   * - the same, placer reading the router's layer adjustments
     - P = 4
     - global route, failed (GRT-0116)
     - 0.055 slow, 1.518 fast (tree)
     - 0.000
     - 0.099 slow, 0.061 fast (tree)
     - 200 (Metal2 9, Metal3 12, Metal4 144, Metal5 35)
     - not run
     - 1,241,304
     - Clock tree and global routing
   * - 17 stitched chains, LLR buffer west, 0.65 / 0.5 on Metal2 / Metal3
     - P = 4
     - global route, failed (GRT-0116)
     - -0.028 slow, 1.494 fast (tree)
     - -0.028
     - 0.073 fast (tree)
     - 27 (Metal2 10, Metal3 4, Metal4 9, Metal5 4)
     - not run
     - not read
     - Macro walls and global routing
   * - the same, 0.55 / 0.4
     - P = 4
     - global route repair, failed (GRT-0232)
     - -4.981 (routed wires, before repair)
     - -255.0
     - -0.844 fast (routed wires)
     - 0
     - not run
     - not read
     - Macro walls and global routing
   * - LLR buffer under codebook1, 30 um channel
     - P = 4
     - GDS, sign-off without the function group (earlier RTL, no ECO)
     - -0.429 slow (sign-off)
     - -26.1
     - -0.030 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,267,500
     - Macro walls and global routing
   * - LLR buffer under codebook1, 80 um channel, frozen RTL
     - P = 4 (frozen)
     - GDS, full sign-off run
     - -0.214 slow (sign-off)
     - -1.0
     - 0.050 fast (flow), none negative (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,277,080
     - First full pass
   * - ABC without the wire-load model, 2,909 ABC buffers instead of 48,933
     - P = 4 (commit 76ee875)
     - detailed placement
     - -0.002 slow (-0.067 with the stock script)
     - -0.002 (-0.121)
     - not run
     - not run
     - not run
     - 1,092,868 (1,098,895)
     - Synthesis: ABC buffers and the wire-load model
   * - clock nets on Metal4-5 and scaled estimates, first-pass placement
     - P = 4 (frozen)
     - global route with repair (tree and routing stages only)
     - -0.019 slow (global routing)
     - -0.044
     - 0.074 fast (global routing)
     - 0
     - not run
     - not read
     - Closure pass
   * - closure flow, repeaters every 200 um
     - P = 4 (commit fee0ca9)
     - global route with repair
     - -0.015 slow (global routing)
     - -0.015
     - 0.050 slow, 0.080 fast (global routing)
     - 0
     - not run
     - not read
     - Closure pass
   * - release run, ECO splitting long wires
     - P = 4 (commit 8a7fb1b)
     - final database
     - -1.284 slow (flow, extracted)
     - -7.5
     - 0.052 fast (flow)
     - 0
     - 0 (router)
     - not read
     - Closure pass
   * - release run
     - P = 4 (commit 50cf5dd)
     - GDS, full sign-off run
     - -0.086 slow (sign-off)
     - -0.09
     - 0.050 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,237,265
     - Closure pass
   * - held flops beside capture flops, SRAM drivers at the pin edge, branch sinks on leaves (development)
     - P = 4 (commit 0269eac)
     - views; sign-off of slack, clocks and electrical
     - 0.200 slow (sign-off)
     - 0
     - 0.051 fast (sign-off)
     - 0
     - 0 (router)
     - not read
     - Second closure pass
   * - release run of the same flow
     - P = 4 (commit 507dd91)
     - GDS, views, full sign-off run (SIGNOFF PASS)
     - 0.200 slow (sign-off)
     - 0
     - 0.051 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,237,690
     - Second closure pass
   * - placer buffers removed before the held-flop move (4 threads, not committed)
     - P = 4
     - final database, own Gray-bus check
     - 0.166 slow (flow, extracted)
     - 0
     - 0.050 fast (flow)
     - 0
     - 0 (router)
     - not read
     - Second closure pass
   * - every cell between held and capture flops moved as well (4 threads, not committed)
     - P = 4
     - final database, own Gray-bus check (passes); sign-off of slack, clocks, electrical
     - 0.164 slow (sign-off)
     - 0
     - 0.048 fast (sign-off)
     - 0
     - 0 (router)
     - not read
     - Second closure pass
   * - held-field change in the flow, 8 threads (development, views committed at a04b8fc)
     - P = 4 (commit 4ca88e1)
     - views; sign-off of slack, clocks and electrical
     - 0.164 slow (sign-off)
     - 0
     - 0.048 fast (sign-off)
     - 0
     - 0 (router)
     - not read
     - Release with the held-field change
   * - release run of a04b8fc (detailed placement differed from the development run)
     - P = 4 (commit a04b8fc)
     - GDS, views, sign-off stopped in DRC after ``rebuilt`` failed on 4 of 6 views
     - 0.252 slow (flow, extracted)
     - 0
     - 0.050 fast (flow)
     - 0
     - 0 (router)
     - not read
     - Release with the held-field change
   * - fence order fixed, 8 threads (development, views committed at f920e30)
     - P = 4 (commit e985fe5)
     - views; sign-off of slack, clocks and electrical
     - 0.099 slow (sign-off)
     - 0
     - 0.053 fast (sign-off)
     - 0
     - 0 (router)
     - not read
     - Release with the held-field change
   * - release run of the same flow (release 1.2)
     - P = 4 (commit f920e30)
     - GDS, views, full sign-off run (SIGNOFF PASS), own checks 13 of 13
     - 0.099 slow (sign-off)
     - 0
     - 0.053 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,235,650
     - Release with the held-field change
   * - development run of the lane-crossing change
     - 508545d
     - clock tree, stopped for the single-flop outputs
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Release 1.3
   * - development run with single-flop reg_ack and llr_valid
     - daddc24
     - detailed placement, stopped: crossings check on the placed database
       failed on the raw reset into llr_valid's flip-flop
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Release 1.3
   * - development run with llr_valid behind a reset synchronizer
     - 60a7078
     - detailed placement, stopped
     - -0.124 after placement repair (u_event_merge.limit_q, 26 endpoints)
     - -31.0
     - not read
     - not run
     - not run
     - not read
     - Release 1.3
   * - development run with the limit formed beside the compares
     - 1df644b
     - global route, stopped
     - 0.079 after the tree; -0.499 at global route
       (u_lane_buffer0.head_word from lane 3's flush), -0.28 on limit_q
     - -1.158 at global route
     - 0.071 slow, 0.080 fast at global route
     - 0
     - not run
     - not read
     - Release 1.3
   * - development run with per-lane limits and two-multiplexer head
       registers
     - 723cce7
     - clock tree, stopped
     - -0.819 after the tree (u_event_merge.second_beats_q from
       u_lane_buffer1.head_word)
     - -6.253
     - 0.091 slow, 0.069 fast
     - not run
     - not run
     - not read
     - Release 1.3
   * - development run of the release flow, first ECO variants
     - ca37908
     - first ECO round, stopped four times (RSZ-0074 three times, then a
       crash in the router's dirty-net callback)
     - 0.159 after the tree; -0.029 at global route; -0.682 on the
       extraction at the ECO's start (u_symbol_scorer.d_metric_b_q)
     - -4.709 at the ECO's start
     - 0.054 slow, 0.000 fast at the ECO's start
     - 0
     - not run
     - not read
     - Release 1.3
   * - development run with the ECO's slew repair (views committed)
     - ed81cfc (ca37908's database from detailed routing)
     - GDS, views, full sign-off run and own checks (SIGNOFF FAIL: clocks)
     - 0.055 slow (sign-off)
     - 0
     - 0.054 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,258,985
     - Release 1.3
   * - release run of release 1.3
     - 171ec7f
     - GDS, views, full sign-off run (SIGNOFF FAIL: clocks, rebuilt)
     - 0.061 slow (sign-off)
     - 0
     - 0.053 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,259,397
     - Release 1.3
   * - two runs of release 1.3's clock tree stage from its detailed
       placement, side by side
     - 171ec7f
     - clock tree, to find why the stage did not repeat
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Release 1.4
   * - development run with gated branch sinks on leaves and the mirroring
       in its own stage (views committed)
     - 0e2d6f9 (release 1.3's databases to detailed placement)
     - GDS, views, sign-off command and own checks (SIGNOFF FAIL: clocks on
       the stale pending row alone; rebuilt open, against release 1.3's
       views)
     - 0.058 slow (sign-off)
     - 0
     - 0.050 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,258,954
     - Release 1.4
   * - release run of release 1.4
     - 65125c3
     - GDS, views, full sign-off run and own checks (SIGNOFF PASS, every own
       check passed)
     - 0.058 slow (sign-off)
     - 0
     - 0.050 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,258,954
     - Release 1.4
   * - Functional ECO, first development run (8 threads, on release 1.4's
       final database)
     - release 1.4 with ``eco/function.patch``
     - ECO final database and stream; sign-off of frozen, placement,
       antenna, slack, electrical, routing and equiv
     - 0.058 (sign-off, on unrouted patch nets)
     - 0.000
     - 0.050 (sign-off)
     - not measured
     - 0 router violations; sign-off routing: 2,183 open nets
     - 1,288,800 (sign-off)
     - ``functional_eco_development.rst``
   * - Release 1.5, first development run
     - a5444b0
     - second timing ECO round, stopped
     - -0.001 after the tree; -3.349 at global route; -5.489 after the
       first timing ECO (u_symbol_scorer.d_metric_a_q, round codebook0)
     - -7.081 at global route
     - 0.052 fast at global route
     - 0
     - 0 (router)
     - not read
     - Release 1.5
   * - Release 1.5, rows cut back over the whole band above codebook0
     - 5ccd98f with floorplan (b)
     - global route, stopped
     - -0.041 after the tree; -0.728 at global route (maximum_q)
     - -9.858 at global route
     - 0.080 fast at global route
     - 0
     - not run
     - not read
     - Release 1.5
   * - Release 1.5, rows cut back east of the hit-count RAM, three timing
       ECO rounds
     - 5ccd98f with floorplan (a) and the third round, as committed in
       7511f48
     - GDS, views, sign-off command (SIGNOFF FAIL: slack, electrical,
       record)
     - -0.084 after the tree; -0.149 at global route; -0.055 (sign-off,
       u_flux_update.log_data_q from the log table)
     - -0.104 (sign-off, 2 endpoints)
     - 0.050 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,291,200
     - Release 1.5
   * - Release 1.5, strip of rows under the log table, ECO setup margin
       0.15 ns (development run, views committed)
     - dfcd39a
     - GDS and views; sign-off slack and electrical alone (both passed)
     - 0.096 placed; 0.105 at global route; 0.232 (flow's final report),
       0.232 (sign-off slack)
     - 0
     - 0.062 slow, 0.051 fast (flow's final report)
     - 0
     - 0 (router)
     - not read
     - Release 1.5
   * - release run of release 1.5
     - ecea607 (flow inputs as dfcd39a)
     - GDS, views, full sign-off run and own checks (SIGNOFF PASS, every own
       check passed)
     - 0.232 slow (sign-off)
     - 0
     - 0.051 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,293,800 (sign-off)
     - Release 1.5
   * - Release 1.6, diodes at the SRAMs' pins, antenna stage, fourth ECO
       round (development build, first full pass)
     - 73cbdca (RTL of release 1.5)
     - GDS and views; sign-off stopped after its first failures
     - 0.171 (flow's final report)
     - 0
     - 0.058 slow, 0.051 fast (flow's final report)
     - 0
     - 16 port nets open (sign-off ``routing`` and ``lvs``)
     - not read
     - Antenna diodes at the SRAMs
   * - Release 1.6, no ``repair_antennas`` in the margin step, last antenna
       stage (sign-off run on the development build)
     - 64c805f (RTL of release 1.5)
     - GDS, views, full sign-off run and own checks (SIGNOFF PASS)
     - 0.167 slow (sign-off)
     - 0
     - 0.050 fast (sign-off)
     - 0
     - 0 (router), DRC deck clean
     - 1,301,370 (sign-off)
     - Antenna diodes at the SRAMs

The trial global route of the current placement used Metal2 to Metal5 with
30% of each layer's capacity held back. It took 3.5 minutes on 4 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          436120        195572           44.84%             0 /  0 /  0
    Metal3          552533        312013           56.47%             1 /  0 /  8
    Metal4          439445         52988           12.06%             1 /  1 /  3
    Metal5          538681         95345           17.70%             1 /  0 / 22
    Total          1966779        655918           33.35%             3 /  1 / 33

Two global placements of the current grid database with 4 threads gave the
same database byte for byte, and the same as the flow's own run.
