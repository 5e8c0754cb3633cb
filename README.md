# Ledsham-DMAP

Ledsham-DMAP is the multipulse PPM slot demapper of an optical ground
receiver ASIC, in IHP SG13G2. It takes photon events from a 256-pixel
counting array on four lanes, each on its own recovered clock, merges them in
time order, weights each event by its pixel's log-likelihood weight, sums
slot metrics per symbol, and scores every symbol against a codebook of 256
two-of-32 pulse patterns. For each symbol it hands the code decoder one
64-bit word of eight max-log bit LLRs. The block is one flat level (`dmap`)
with eight SRAM macros, a 137.5 MHz core clock, four 62.5 MHz lane clocks, a
25 MHz register port, and functional and scan-shift modes.

![Routed dmap](doc/images/layout.png)

The picture shows the routed layout of release 1.6 (`make picture`, from
the final database of its sign-off run's build):
macros in grey, standard cells shaded by density and coloured by unit (lane
buffers red, merge orange, decode pale orange, weighting light blue, update
engine blue, accumulator green, scorer purple, LLR output lilac, register
port brown, control registers tan, monitor pipeline grey), and the
spare-cell clusters in yellow (490 cells in 35 clusters, one for each bin
of a 7 x 5 grid). The empty band between codebook0 (the long macro right of
centre) and the log table holds no rows, except a strip under the table,
so that the scorer stays below the codebook.

## Release 1.6

Release 1.6 (commit 64c805f for its flow, run record
`runs/antenna_macros.rst`) has release 1.5's RTL and a new layout with
antenna diodes at the SRAMs. One `make signoff SIGNOFF_FLAGS=--record` on
the development build of 64c805f, with `build/` under /var/cache and 8
threads, ended

    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, levels, faults, record

Every own check and self-test passed, 19 of the layout, the strict
antenna check among them, and 10 of the RTL. This run was not made in a
fresh clone, as release 1.5's was. The build's stages up to the clock tree
were made by the flow of 309681a, and global routing, detailed routing and
the three ECO rounds by that of 210c200; later commits change the ECO
script only to add a fourth round, and add stages after it, so those stages
would come out the same. The stages from the antenna stage on were
made by the flow of 64c805f. No fresh-clone run of release 1.6 has been
made.

What release 1.6 changes against release 1.5, all in the flow:

- A diode beside each SRAM input that logic, a port or a clock drives and
  beside each gate that an SRAM output drives, before global routing and
  again after each timing ECO round for the nets that the round split or
  added (plan, Floorplan).
- After the third ECO round, an antenna stage that gives each pin within
  10% of a limit a diode and routes its net again; a fourth ECO round for
  the timing that those routes move; and a last antenna stage for what the
  fourth round leaves over a limit.
- The strict antenna check of the GDS (`make antenna-strict`), which counts
  the SRAMs' own metal and gates, runs among the own checks of
  `make signoff`, and its self-test runs in `make test`.

## Release 1.5

Release 1.5 (commit ecea607, run record `runs/release_1_5.rst`) was the
signed-off release before release 1.6. One uninterrupted `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone of ecea607, with `build/` under /var/cache and 8 threads,
ended

    SIGNOFF PASS dmap: 30 passed; not applicable: frozen, levels, faults, record

with every own check and self-test passing, and `signoff run --release`
on that build then ended `SIGNOFF PASS`. The layout is a new run from
synthesis; the functional ECO that was planned for rows D8 to D10 on
release 1.4's layout was dropped for it. Every database of the release run
is the same byte for byte as that of the development run of dfcd39a, whose
flow inputs ecea607 carries, and the six views in `views/` are the same as
the ones it rebuilt (sign-off `rebuilt`).

What release 1.5 changes against release 1.4:

- Design review rows D8 to D10. The merge's expiry equals the window rule
  across the wrap (D8), the window rule clears the newest time stamp of a
  lane that does not present an issued marker (D9), and the register
  port's state machine takes a copy of `core_running` that falls on a
  `reg_clk` edge (D10).
- Row E10. After an overflow a lane aligns only at a marker that its
  buffer accepted after the dropped word (interface specification, Merge
  and alignment). The lane buffer marks its head word stale until the read
  pointer passes the words written before the drop, and the merge marks
  its head entries stale, so a marker held at the drop is discarded and
  counted rather than realigning the lane.
- The path between the two stages of every synchronizer is bounded to
  1.2 ns, delay and setup together, in both modes, and the Gray-bus report
  measures it on the layout. The plan's MTBF comes from those measured
  figures (`make sync-mtbf-layout`).
- The rows above codebook0 are cut back east of the hit-count RAM, so that
  no scorer cell sits on the far side of the codebook from the rest of the
  scorer; a spare cluster whose bin lost its rows sits within half a bin of
  it.

The bench cases `window_wrap`, `silent_lane`, `aligned_no_stamp`,
`aligned_no_stamp_lane2`, `silent_reset` and `overflow_marker`, the re-timed
`lost_marker`, the register port's reset bench (`make reg-port-reset`) and
the proofs of the merge's window rule (`make merge-proofs`) cover these
changes. `overflow_marker`, `window_wrap`, `silent_lane`, the reset bench
and both proofs fail on the RTL before the change.

## Release 1.4

Release 1.4 (commit 0689f3b, run record `runs/release_1_4.rst`) ended
`SIGNOFF PASS` with every own check passing. It took release 1.3's layout
through its clock-pin slew and made the clock tree stage repeat. Its layout
carries design review rows D8 to D10 and E10, which release 1.5 fixes.

## Release 1.3

Release 1.3 (commit 171ec7f, run record `runs/release_1_3.rst`) took the
lane-crossing change that fixed the lane-buffer margin (design review rows
W1 and W2), the single-flop `reg_ack` and `llr_valid` (rows M1 and M2),
timing models that match flat timing and 490 spare cells to layout. It
ended `SIGNOFF FAIL` on one clock pin's slew and on a clock tree stage that
did not repeat, which release 1.4 fixes.

## Release 1.2

Release 1.2 (commit 9bca5b7, run record `runs/release_1_2.rst`) ended
`SIGNOFF PASS` with every own check passing, but its long workload
overflowed lane 0 at other seeds than its own, which release 1.3 fixes.

## RTL freeze

The RTL was frozen at commit d8b1a22. Closure then changed it once, at
commit fee0ca9, for two reports of the first full pass (design review rows
T1 and T2): the scorer registers its codebook read request, and the
register port captures the held fields on the synchronized request.
Release 1.3 changed it again for the lane-buffer margin (design review rows
W1 and W2) and the single-flop `reg_ack` and `llr_valid` (rows M1 and M2),
after the review of the changed plan, and release 1.5 for design review
rows D8 to D10 and E10. The outline of the freeze is fixed in
`flow/settings.tcl`; the plan derives it from the cell area with scan
flip-flops and the macros at 50% and 1.5:1:

| Outline | Value |
|---|---|
| Core | 2,169.12 x 1,447.74 um |
| Die | 2,189.28 x 1,470.42 um (3,219,161 um2, goal at most 3,219,200) |
| Aspect ratio | 1.498 |
| Starting utilization | 50.2% (scan flip-flops counted, RTL of release 1.3) |

An RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI.

## Targets and results

Figures from the sign-off run of release 1.6 (`runs/antenna_macros.rst`),
the signed-off release, except where a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Size | about 32,000 instances (requirements) | 51,696 cells after synthesis at P = 4: a miss, about 1.6 times the figure | sign-off `size`, figure `synth_cells` |
| Core cycles per symbol | at most 64 | 64 | sign-off `bench`, figure `bench_symbol_cycles` |
| Completion to LLR buffer | symbol time + 30 cycles | symbol time + 28 (92 cycles) | same run, `bench_llr_latency_cycles` |
| Sustained workload (30 M events/s per lane placed as the test cases place them, a lane's words at least 16.87 ns apart, +/-300 ppm, 8-word offset, decoder stalls) | no overflow, LLRs equal the model; shown for the test cases' traffic only (the plan's Sizes and margins, row Lane buffer depth): arrivals with exponential gaps after a 16.87 ns dead time can overflow | at seeds 1 to 25 on the RTL and at the three worst (13, 22, 23) on the final netlist: every LLR equal to the model, no overflow, discard or late event; lane 0's peak count with the arriving word 15 or 16 of 16, against 15 or 16 for an ideal merge | `make workload-seeds-netlist`, `make lane-occupancy`, `make workload-long`, `make workload-long-netlist` |
| `lost_marker` at bench seeds 1 to 25 | LLRs equal the model | all 25 pass | `make lost-marker-seeds` |
| Coverage, lines and branches | 90% | lines 99.88% (1,636 of 1,638), branches 98.93%, one exclusion with its reason | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30 (one more proved equivalent by the command, one set aside), 19 of 20. The survivor in control logic (`symbol_scorer.sv`, bank A's word-0 read forced on) is proven equivalent at the scorer's outputs by `make scorer-equivalence`; the mutant of the log table's read enable that the command set aside is proven equivalent by `make log-table-equivalence`; the one set aside in control logic (`b_last_q` without reset) was set aside by the command's rule | sign-off `mutants`; both proofs run on the RTL of ecea607 after the release run |
| Setup slack, slow corner, 5% OCV, 220 ps | 0 | 0.167 ns | sign-off `slack` |
| Hold slack, fast corner | 0 | 0.050 ns, shift mode included (0.065 ns at slow) | sign-off `slack` |
| SRAM input slew, slow corner | 0.595 ns | at most 0.552 ns | sign-off `electrical` |
| Clock pin slew, typical corner | 150 ps | at most 101.3 ps | sign-off `clocks` |
| Insertion delay, all sinks and macros | 2.7 ns on every clock | core 2.688 ns, lanes at most 1.353 ns, reg 1.050 ns (slow) | `make clock-tree-report` |
| Clock skew, all sinks | core 0.6 ns, lanes 0.5 ns | core 0.526 ns slow, 0.350 ns fast; lanes at most 0.120 ns | same |
| Gray pointers and handshake, delay and skew | 5.0 ns, 1.0 ns | Gray pointers and drop counters at most 0.50 ns of delay and 0.11 ns of skew; request and acknowledge 1.04 and 1.73 ns; held address 0.309 ns and held write data 0.281 ns of skew at slow | `make gray-bus-report` |
| Synchronizer stages, delay and setup from first to second stage | 1.2 ns (constraints), block MTBF at least 10^6 years at slow | 0.33 to 0.44 ns of delay and at most 0.38 ns of setup between the stages (at most 0.83 ns together), worst resolution time 6.442 ns on `core_clk`; block MTBF 10^11.75 years | `make gray-bus-report`, `make sync-mtbf-layout` |
| Timing models against flat timing | within 10 ps optimistic, 0.1 ns pessimistic | every arc within 2 ps at slow, typical and fast | `make model-check-views` |
| Static IR drop at the chip's TopMetal2 feed points (100.8 um pitch) | 3% per rail | 0.100% on VDD (1.20 mV), 0.105% on VSS (1.27 mV) | sign-off `ir` |
| Power at the workload | none | 106.4 mW at the typical corner | sign-off `power` |
| Placed utilization | 50% starting | 50.5% starting, 60.0% final | `make utilization-check` |
| Scan chains | about 600 flip-flops, one domain each | 17 chains: 12 of 595 or 596 on core_clk, 4 of 522 or 523 on the lane clocks, 58 on reg_clk, the 35 spare flip-flops included; every chain shifts a pattern through | `make scan-sim` |
| Spare cells | about 1% of the logic cells | 490 in 35 clusters, one for each bin of 310 x 290 um; every standard cell within 350 um of one (farthest 319 um) | `make check-floorplan`, run on release 1.5's release build after its release run; release 1.6 has the same placement |
| Four-state reset simulation | no control output unknown after reset | none unknown | `make four-state` |
| TopMetal2 | empty | no shape | `make no-topmetal2` |
| DRC, LVS | clean | DRC: no marker (density not checked by the command); LVS: every pin and port on its net (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Antenna ratio in the GDS, the SRAMs' own metal and gates included, a diode counted from the level that joins it | 200 (the kit's rule Ant.b, the technology LEF's limit) | release 1.6: no gate over 200 (no marker; 1,139 s on 2 threads in its sign-off run). Not measured on release 1.5's GDS, which has no diodes at the SRAMs' pins | `make antenna-strict` |
| Hand-off views equal the committed ones | equal | 6 of 6 | sign-off `rebuilt` |

## Required tools

- `signoff` (version 1.6 or later), the sign-off command: only its
  `SIGNOFF PASS` signs the design off. The project writes no copy, wrapper or
  test of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, Python 3, KLayout, OpenSTA (`sta`), SymbiYosys
  (`sby`) with z3 for the merge's proofs, and the IHP SG13G2 PDK in
  `$PDK_ROOT`. `make sync-mtbf` also needs ngspice.

These come with the machine image; `.ci/run` checks for them and installs
the Debian packages it needs (`make`, `python3`, `git`).

## Use

The test command is

    make test

It runs the reference model's self-check, checks that the committed cases
equal a fresh run of the generator, runs `signoff run signoff/dmap.toml
--only lock,design,bench,coverage,mutants`, runs the four-state simulation
and its self-test, the proofs of the merge's window rule
(`make merge-proofs`) and the register port's reset bench
(`make reg-port-reset`) with their failure on release 1.4's merge and port,
runs the strict antenna check on a small spoiled layout of the kit's cells
(`make antenna-strict-selftest`), takes the flow from synthesis through global placement with the floorplan
and scan-chain check and its failing self-test, and runs
`signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

`make signoff` is the release run. It builds the layout from a clean
checkout to GDS (synthesis, floorplan with port buffers, scan, grid,
placement with chain stitching, clock trees, global and detailed routing,
three rounds of timing ECO, an antenna repair with a margin, a fourth
timing ECO round, a last antenna repair, final database), writes the hand-off views
(`make views`), and runs the sign-off command on 7 threads while the
project's own checks of the layout and their self-tests run beside it
(`scripts/own_checks.sh signoff`). The own checks of the RTL run beside the
flow from the start (`scripts/own_checks.sh rtl`): among them the long
sustained workload, `lost_marker` at bench seeds 1 to 25, the proofs of the
merge and the register port's reset bench. The layout's checks include the
long workload on the final netlist, the same workload at seeds 1 to 25 on
the RTL and at the three worst of them on the final netlist, each seed's
lane peaks against an ideal merge, the synchronizer stages and Gray buses,
the comparison of every timing-model arc with flat timing at three
corners, and the strict antenna check of the GDS (`make antenna-strict`,
which runs beside the others on 2 threads). Every stage runs on 8 threads (`NUM_CORES` is fixed in the
Makefile, so a run repeats exactly), and the stage times go to
`build/dmap/logs/stage_times.txt`. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. After a final run, `make views-commit`
copies the abstract, the timing models and the pin and clock tables into
`views/`, where sign-off's `rebuilt` check compares them with the ones just
built.

Other targets: `make place`, `make cases`, `make bench`,
`make scorer-equivalence`, `make scorer-equivalence-selftest`,
`make log-table-equivalence`, `make log-table-equivalence-selftest`,
`make merge-proofs`, `make merge-proofs-selftest`, `make reg-port-reset`,
`make reg-port-reset-selftest`, `make selftest-patch`,
`make workload-long`, `make workload-long-netlist`, `make workload-seeds`,
`make workload-seeds-netlist`, `make lost-marker-seeds`,
`make lane-occupancy`, `make model-check-views`, `make sync-mtbf`,
`make antenna-strict`, `make antenna-strict-selftest`,
`make picture`, `make congestion-map`, `make own-checks` and
`make own-checks-selftest`. The flow's timing ECO stage is
`make timing-eco`, its antenna repair with a margin `make antenna`,
the fourth ECO round after it `make eco-after-antenna`, and the last
antenna repair `make antenna-last`. Build results go to `build/`, which is not committed.

The functional ECO of rows D8 to D10 on release 1.4's layout, which
release 1.5 replaced by a new layout, is kept in `eco/` with
`signoff/dmap_eco.toml`. It is outside the build and CI, and its stages
run as committed at commit d29dfc5, whose Makefile has their targets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `tb/` | top-level self-checking testbench (twelve runs), the four-state, scan-shift and register-port reset benches |
| `model/` | reference model, case generator and the model's self-check |
| `tests/cases/` | generated testbench cases (made by `model/gen_cases.py`) |
| `constraints/` | `dmap_func.sdc` and `dmap_shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks, proofs, their self-tests and the test runner |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `views/` | hand-off abstract, timing models at three corners, clock and pin tables (generated by `make views`) |
| `eco/` | the functional ECO that release 1.5 replaced, kept as it ran at commit d29dfc5, outside the build and CI |
| `doc/` | interface specification, plan, unit description, design review, integration notes |
| `runs/` | run table, the record of each run that decided something, `signoff.csv` |

## Known weaknesses

- The block is larger than the requirements' "about 32,000 instances":
  the synthesized netlist has 51,696 cells at the smallest accepted P = 4
  (targets table, Size). The locked limit of 64,000 cells that the
  sign-off command's `size` check applies is met.
- The lane buffers have no margin to spare at the stated workload. With an
  ideal merge the test cases' traffic takes lane 0 to 15 words at 23 of
  seeds 1 to 25 and to 16 at two (run record `runs/lane_buffer_margin.rst`),
  and no seed overflows. No overflow is shown for other traffic, and no
  bound on a lane's words in an interval is given: arrivals with exponential
  gaps after a 16.87 ns dead time can overflow a lane buffer, and so can
  events less than 16.87 ns apart on one lane (the plan's Sizes and
  margins, row Lane buffer depth).
- A word that a full buffer drops in the last two core cycles or so before
  a lane reset goes uncounted (design review row D7). The interface
  specification states it, and no bench run covers it.
- The synchronizer MTBF rests on a simulation of one flip-flop without
  layout parasitics (`make sync-mtbf`), applied to the resolution times
  measured on the layout (`make sync-mtbf-layout`).
- The timing models cover the functional mode only, and their clock-tree
  paths are not compared with flat timing.
- The bench runs took 55 s in all in release 1.6's sign-off run (47 s in
  release 1.5's), over the 40 s that the sign-off command advises for its
  gate-level and mutant runs.
- No bench run reaches lines 147 and 148 of `rtl/reg_port.sv`, where the
  acknowledge phase ends because a core reset stopped the core after the
  master lowered `reg_req` (row D10); line coverage is 99.88%.
- `overflow_marker` checks that the LLR stream stops inside the epoch that
  the overflow cuts, but not how early: a merge that discarded more of
  that epoch's words would pass. The smaller case of the fault (one lane's
  held marker at the barrier, `WINDOW` 60,000) is not a bench case, because
  the case format keeps words 12 time units apart.
- The re-timed `lost_marker` reaches the rejoin at the current epoch's marker
  (row S1) with about 25 ns of margin in the RTL, and the bench checks no
  discard count in that case, so a timing change could lose the path
  without a failure. `silent_reset` does not produce the pointer-before-flush
  order of row E7 in simulation; the proof `scripts/stale_stamp.sh` covers
  the merge side only, and it needs `opt_dff -sat` to finish within its
  hour on z3.
- The flow repeats exactly only because the clock tree stage's cell
  mirroring runs in a session of its own: in the tree stage's session it
  ended differently in two runs of the same database, for a cause inside the
  tool that was not found (`runs/release_1_4.rst`). Another step of the flow
  could behave the same way under other inputs.
- The scorer's codeword and metric multiplexers are the block's critical
  paths, and their setup depends on where global placement puts scorer
  cells around codebook0: with the same floorplan but the release 1.5
  netlist, the first development run stood at -3.35 ns after global
  routing (`runs/release_1_5.rst`). 174 nets still cross codebook0 under
  the hit-count RAM.
- The sign-off command's `antenna` check runs `check_antennas`, which sees
  of an SRAM only its abstract: not the metal and gates inside it, so a net
  into an SRAM can break the kit's antenna rule in the GDS while the check
  passes, and `check_antennas` also passed nets that the strict deck found
  at 200.0 to 201.2 against 200 (`runs/antenna_macros.rst`). The own check
  `make antenna-strict` stands in for that part: a copy of the kit's deck,
  made at run time, in which a diode or driver protects a gate only from
  the metal level that joins it, run on the whole GDS. It takes about
  25 minutes on 2 threads. A gate that only the metal rule flags, at a
  ratio up to 220, stands and is listed as over the limit of 200; any other
  marker fails. `signoff/pending` has no row for it, since the command's
  own check passes and a row under which nothing fails must go.
- The flow's antenna margin is taken from `check_antennas`, which reads
  lower ratios than the strict deck; nets that a later stage routes again
  are not measured again for the margin, only against the limit.
- `repair_antennas` run between an incremental global route and detailed
  routing lost the ports of port nets routed again (16 opens in one
  development run), so the antenna stages run it only where no port net
  is routed again. The fourth ECO round's repair after detailed routing
  left a long Metal2 run over the limit, which the last antenna stage
  fixes. Both antenna stages carry the same loop of diode, legalization
  and new route (`flow/antenna.tcl`, `flow/antenna_last.tcl`), not yet
  folded into one procedure.
- SRAM inputs held by a tie cell (1,602) get no diode of their own; the
  tie cell's diffusion is on the net, at most 50 um away, and the strict
  check judges them with the rest. Diodes that legalizing moved away from
  their pins stay in the layout when a later pass adds one nearer, so the
  SRAMs' pins carry more diodes than pins.
- The `core_clk` tree's latest arrival at the slow corner is 2.688 ns
  against the 2.7 ns insertion limit in release 1.6 (`make
  clock-tree-report`), 0.114 ns later than release 1.5's 2.574 ns; the
  cause was not traced.
- The register port's new copy of `core_running` is one flip-flop, which
  settles for a whole `reg_clk` cycle, not a two-stage synchronizer (row E8).

## Status

Closed: specification, reference model, RTL at full size with release
1.5's changes (design review rows D8 to D10, E1 to E10), testbench with the
long sustained workload at seeds 1 to 25, coverage and mutant scores,
constraints of both modes with the synchronizer bound, the flow from
synthesis to GDS with spare cells and the timing ECO as stages of
`make signoff` (shown to repeat exactly from a clean checkout for release
1.5's flow, not yet for release 1.6's), the own checks with
their self-tests, the hand-off views with models that match flat timing,
and the integration notes. Release 1.6 is signed off (`SIGNOFF PASS`,
`signoff/pending` empty).

Antenna protection at the SRAMs (run record `runs/antenna_macros.rst`):
the flow puts a diode beside each SRAM input that logic, a port or a clock
drives and beside each gate that an SRAM output drives, and the strict
antenna check found no gate over the limit in release 1.6's GDS. Release
1.6's sign-off run ran on a development build, not a fresh clone, and
`signoff run --release` has not been run on it.

Missed: the size of about 32,000 instances (51,696 cells in release 1.6's
sign-off run).
