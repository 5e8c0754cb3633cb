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

The picture shows the routed design of release 1.4 (`make picture`, from
the final database): macros in grey, standard cells shaded by density and
coloured by unit (lane buffers red, merge orange, decode pale orange,
weighting light blue, update engine blue, accumulator green, scorer purple,
LLR output lilac, register port brown, control registers tan, monitor
pipeline grey), and the spare-cell clusters in yellow (490 cells in 35
clusters, one in each bin of a 7 x 5 grid).

## Release 1.5, in progress

Release 1.5 corrects design review rows D8 to D10 as a functional ECO on
release 1.4's layout (plan, Functional ECO). It is not made yet: release 1.4
is the signed-off release, and its layouts carry D8 to D10.

What is done. The window rule of the interface specification now clears the
newest time stamp of a lane that does not present an issued marker (D9), the
merge's expiry equals the rule across the wrap (D8), and the register port's
state machine takes a synchronously falling copy of `core_running` (D10).
The changed RTL, reference model and bench are one patch,
`eco/function.patch`, which `make` applies to a copy of the tree, so
`rtl/`, `model/`, `tb/` and `flow/` still rebuild release 1.4. Rows E1 to E9
of the design review come from a review of the changed specification and
plan made before the RTL. The bench cases `window_wrap`, `silent_lane`,
`aligned_no_stamp`, `aligned_no_stamp_lane2` and `silent_reset`, the
re-timed `lost_marker` and the register port's reset bench
(`scripts/reg_port_reset.sh`) cover them, and the first two and the reset
bench fail on release 1.4's RTL. The proofs in `eco/checks/` hold the
expiry to the rule and show that no event leaves on a cleared time stamp;
both fail on release 1.4's merge. On the patched RTL every bench run, the
long workload at seeds 1 to 25, `lost_marker` at seeds 1 to 25, coverage
and the mutant draw pass (29 of 30 and 19 of 20, the survivors being the
mutants of the project's own equivalence proofs).

The ECO's scripted stages (`make eco`) ran once in development (run record
`runs/functional_eco_development.rst`). The patch's 2,186 cells were placed
beside their logic with no base cell moved (sign-off's `frozen` passed), 20
spares were used, and the five new flip-flops joined chains of their
domains. The layout is not usable yet: sign-off's `routing` check found
2,183 nets of the patch open, which the detailed router had left without
wires while reporting no violation; `electrical` found 64 base drivers one
load over the fanout limit; and `equiv` found that the extraction missed
`u_reg_port.aborted_q`. The run record gives the causes found so far and
the next steps. The views, the full sign-off of `signoff/dmap_eco.toml` and
the release run are still to come.

## Release 1.4

Release 1.4 is the commit of main that first carries this section. Its
layout and figures come from one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 65125c3,
with `build/` linked to a folder under /var/cache, on 8 threads (run record
`runs/release_1_4.rst`). The commits after 65125c3 change no design,
constraint or flow file; they add the run records, the documents, the
release run's `runs/signoff.csv`, the picture and the congestion map.

The sign-off command ended
`SIGNOFF PASS dmap: 29 passed; not applicable: lock, frozen, levels, faults, record`,
and every own check and self-test of `make signoff` passed, the long
workload at seeds 1 to 25 on the RTL and at seeds 13, 22 and 23 on the
final netlist, `lost_marker` at bench seeds 1 to 25 and the comparison of
the timing models with flat timing among them. `signoff/pending` is empty.
Setup is 0.058 ns at slow and hold 0.050 ns at fast. `signoff run --release`,
run afterwards on the release run's build with its own output folder and
the renewed `runs/signoff.csv`, ended
`SIGNOFF PASS dmap: 30 passed; not applicable: lock, frozen, levels, faults`.

Release 1.4 differs from release 1.3 in the flow only. Registers that the
clock tree builder leaves on a branch net of a gated clock's tree now move
onto a leaf, as those of the free trees already did, which takes the worst
clock pin at the typical corner from 175.0 ps to 98.7 ps. The clock tree
stage's cell mirroring runs in a stage of its own from a database read
afresh, since in the tree stage's session it did not repeat; the release
run then wrote the same databases as the development run at every stage,
and the same views. The constraints changed in comments only.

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
after the review of the changed plan. The outline of the freeze is fixed in `flow/settings.tcl`; the plan derives it
from the cell area with scan flip-flops and the macros at 50% and 1.5:1:

| Outline | Value |
|---|---|
| Core | 2,169.12 x 1,447.74 um |
| Die | 2,189.28 x 1,470.42 um (3,219,161 um2, goal at most 3,219,200) |
| Aspect ratio | 1.498 |
| Starting utilization | 50.2% (scan flip-flops counted, RTL of release 1.3) |

An RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI.

## Targets and results

Figures from the release run of release 1.4 (`runs/release_1_4.rst`) unless
the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core cycles per symbol | at most 64 | 64 | sign-off `bench`, figure `bench_symbol_cycles` |
| Completion to LLR buffer | symbol time + 30 cycles | symbol time + 28 (92 cycles) | same run, `bench_llr_latency_cycles` |
| Sustained workload (30 M events/s per lane, a lane's words at least 16.87 ns apart, +/-300 ppm, 8-word offset, decoder stalls) | no overflow, LLRs equal the model | at seeds 1 to 25 on the RTL and at the three worst on the final netlist: every LLR equal to the model, no overflow, discard or late event; lane 0's peak count with the arriving word 15 or 16 of 16, against 15 or 16 for an ideal merge | `make workload-seeds-netlist`, `make lane-occupancy`, `make workload-long`, `make workload-long-netlist` |
| `lost_marker` at bench seeds 1 to 25 | LLRs equal the model | all 25 pass | `make lost-marker-seeds` |
| Coverage, lines and branches | 90% | lines 100%, branches 98.92%, one exclusion with its reason | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20. The survivor in control logic (`symbol_scorer.sv`, bank A's word-0 read forced on) is proven equivalent at the scorer's outputs by `make scorer-equivalence`; one mutant of the log table's read enable, set aside by the command, is proven equivalent by `make log-table-equivalence` | sign-off `mutants` |
| Setup slack, slow corner, 5% OCV, 220 ps | 0 | 0.058 ns | sign-off `slack` |
| Hold slack, fast corner | 0 | 0.050 ns, shift mode included | sign-off `slack` |
| SRAM input slew, slow corner | 0.595 ns | at most 0.446 ns | sign-off `electrical` |
| Clock pin slew, typical corner | 150 ps | at most 98.7 ps | sign-off `clocks` |
| Insertion delay, all sinks and macros | 2.7 ns on every clock | core 2.542 ns, lanes at most 1.335 ns, reg 1.202 ns (slow) | `make clock-tree-report` |
| Clock skew, all sinks | core 0.6 ns, lanes 0.5 ns | core 0.461 ns slow, 0.317 ns fast; lanes at most 0.144 ns | same |
| Gray pointers and handshake, delay and skew | 5.0 ns, 1.0 ns | Gray pointers at most 0.58 ns of delay and 0.20 ns of skew; request and acknowledge 1.04 and 1.80 ns; held address 0.285 ns and held write data 0.234 ns of skew at slow | `make gray-bus-report` |
| Timing models against flat timing | within 10 ps optimistic, 0.1 ns pessimistic | every arc within 2 ps at slow, typical and fast | `make model-check-views` |
| Static IR drop at the chip's TopMetal2 feed points (100.8 um pitch) | 3% per rail | 0.142% on VDD, 0.145% on VSS (1.74 mV) | sign-off `ir` |
| Power at the workload | none | 105.3 mW at the typical corner | sign-off `power` |
| Placed utilization | 50% starting | 50.2% starting, 58.6% final | `make utilization-check` |
| Scan chains | about 600 flip-flops, one domain each | 17 chains: 12 of 586 or 587 on core_clk, 4 of 522 to 524 on the lane clocks, 57 on reg_clk, the 35 spare flip-flops included; every chain shifts a pattern through | `make scan-sim` |
| Spare cells | about 1% of the logic cells | 490 in 35 clusters, every standard cell within 350 um of one | `make check-floorplan` |
| Four-state reset simulation | no control output unknown after reset | none unknown | `make four-state` |
| TopMetal2 | empty | no shape | `make no-topmetal2` |
| DRC, LVS | clean | DRC: no marker (density not checked by the command); LVS: every pin and port on its net (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Hand-off views equal the committed ones | equal | 6 of 6 | sign-off `rebuilt` |

## Required tools

- `signoff` (version 1.6 or later), the sign-off command: only its
  `SIGNOFF PASS` signs the design off. The project writes no copy, wrapper or
  test of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, Python 3, KLayout, OpenSTA (`sta`), and the
  IHP SG13G2 PDK in `$PDK_ROOT`. `make sync-mtbf` also needs ngspice.

These come with the machine image; `.ci/run` checks for them and installs
the Debian packages it needs (`make`, `python3`, `git`).

## Use

The test command is

    make test

It runs the reference model's self-check, checks that the committed cases
equal a fresh run of the generator, runs `signoff run signoff/dmap.toml
--only lock,design,bench,coverage,mutants`, runs the four-state simulation
and its self-test, makes the patched copy of the functional ECO
(`make eco-src`) and runs its model check, the same sign-off groups on
`signoff/dmap_eco.toml`, and the checks of the patched RTL with their
failure on release 1.4's RTL (`make eco-checks eco-checks-selftest`), takes
the flow from synthesis through global placement
with the floorplan and scan-chain check and its failing self-test, and runs
`signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

`make signoff` is the release run of the functional ECO. It rebuilds
release 1.4 as below, compares the rebuilt views with those in
`views/release_1_4/` (`make views-check`), runs the ECO on its final
database (`make eco`), writes the ECO's views (`make eco-views`), and runs
the sign-off command on `signoff/dmap_eco.toml` beside the own checks of the
ECO inside the patched copy (`make eco-signoff`). The checks of the patched
RTL run beside the base flow. `make signoff-base` is the sign-off of release
1.4 alone: it builds the layout from a clean checkout to GDS (synthesis,
floorplan with port buffers, scan, grid, placement with chain stitching,
clock trees, global and detailed routing, two rounds of timing ECO, final
database), writes the hand-off views (`make views`), and runs the sign-off
command on 7 threads while the project's own checks and their self-tests
run beside it (`scripts/own_checks.sh`). Among them are the long sustained workload on
the RTL and on the final netlist, the same workload at seeds 1 to 25 on the
RTL and at the three worst of them on the final netlist, `lost_marker` at
bench seeds 1 to 25, each seed's lane peaks against an ideal merge, and the
comparison of every timing-model arc with flat timing at three corners. Every stage runs on 8 threads (`NUM_CORES` is
fixed in the Makefile, so a run repeats exactly), and the stage times go to
`build/dmap/logs/stage_times.txt`. `make signoff SIGNOFF_FLAGS=--record`
also renews `runs/signoff.csv`. After a final run, `make views-commit`
copies the abstract, the timing models and the pin and clock tables into
`views/`, where sign-off's `rebuilt` check compares them with the ones just
built.

Other targets: `make place`, `make cases`, `make bench`,
`make scorer-equivalence`, `make scorer-equivalence-selftest`,
`make log-table-equivalence`, `make log-table-equivalence-selftest`,
`make workload-long`, `make workload-long-netlist`, `make workload-seeds`,
`make workload-seeds-netlist`, `make lost-marker-seeds`,
`make lane-occupancy`, `make model-check-views`, `make sync-mtbf`,
`make picture`, `make congestion-map`, `make own-checks`,
`make own-checks-selftest`, and for the ECO `make eco-src`, `eco-synth`,
`eco-extract`, `eco-route`, `eco-timing`, `eco`, `eco-views`,
`eco-signoff`, `eco-checks` and `eco-checks-selftest`. The base flow's timing
ECO stage is `make timing-eco`. Build results go to `build/`, which is not
committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `tb/` | top-level self-checking testbench (twelve runs), the four-state and scan-shift benches |
| `model/` | reference model, case generator and the model's self-check |
| `tests/cases/` | generated testbench cases (made by `model/gen_cases.py`) |
| `constraints/` | `dmap_func.sdc` and `dmap_shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks, their self-tests and the test runner |
| `signoff/` | sign-off configuration, locked limits, feed points and the pending list |
| `views/` | hand-off abstract, timing models at three corners, clock and pin tables (generated by `make views`); release 1.4's in `views/release_1_4/` |
| `eco/` | the functional ECO: the patch of RTL, model and bench, its stages and extraction scripts, and the checks of the patched RTL |
| `doc/` | interface specification, plan, unit description, design review, integration notes |
| `runs/` | run table, the record of each run that decided something, `signoff.csv` |

## Known weaknesses

- The lane buffers have no margin to spare at the stated workload. With an
  ideal merge the traffic itself takes lane 0 to 15 words at 23 of seeds 1
  to 25 and to 16 at two, and the design's peak count, with the arriving
  word, is 16 at seeds 13, 22 and 23 (run record
  `runs/lane_buffer_margin.rst`). No seed overflows, but a longer burst than
  the long workload's would.
- A word that a full buffer drops in the last two core cycles or so before
  a lane reset goes uncounted (design review row D7). The interface
  specification states it, and no bench run covers it.
- The synchronizer MTBF in the plan rests on a simulation of one flip-flop
  without layout parasitics (`make sync-mtbf`). The block keeps 10^6 years
  only while the real time constant is less than 1.16 times the simulated
  one.
- The timing models cover the functional mode only, and their clock-tree
  paths are not compared with flat timing.
- Release 1.4's layout carries design review rows D8 to D10: a lane that
  stays silent but out of reset for about 8 ms can make the merge issue a
  word out of order, and a core reset inside a setup window of the register
  port can repeat a write. The fix is in `eco/function.patch` but in no
  signed-off layout yet.
- The ECO's development run left 2,183 nets of the patch unrouted, one
  register out of the patch and 64 base drivers over the fanout limit (run
  record `runs/functional_eco_development.rst`), and its routing of the
  touched nets took 79 minutes on a loaded machine.
- The bench runs take 55 s in all on the patched RTL under load, over the
  40 s that the sign-off command advises for its gate-level and mutant runs.
- The re-timed `lost_marker` reaches the rejoin at the current epoch's marker
  (row S1) with about 25 ns of margin in the RTL, and the bench checks no
  discard count in that case, so a timing change could lose the path
  without a failure. `silent_reset` does not produce the pointer-before-flush
  order of row E7 in simulation; the proof `eco/checks/stale_stamp.sh`
  covers the merge side only.
- The flow repeats exactly only because the clock tree stage's cell
  mirroring runs in a session of its own: in the tree stage's session it
  ended differently in two runs of the same database, for a cause inside the
  tool that was not found (`runs/release_1_4.rst`). Another step of the flow
  could behave the same way under other inputs.
- The register port's new copy of `core_running` is one flip-flop, which
  settles for a whole `reg_clk` cycle, not a two-stage synchronizer (row E8).

## Status

Closed: specification, reference model, RTL at full size with the lane
crossing of release 1.3, testbench with the long sustained workload at seeds
1 to 25, coverage and mutant scores, constraints of both modes, the flow
from synthesis to GDS with spare cells and the timing ECO as stages of
`make signoff`, repeating exactly from a clean checkout, the own checks with
their self-tests, the hand-off views with models that match flat timing,
and the integration notes.
Release 1.4 is signed off (`SIGNOFF PASS`, `signoff/pending` empty).

Closed in the functional ECO's patch, not yet in a signed-off layout:
design review rows D8 to D10 and E1 to E9, with the specification, model,
RTL, bench cases and proofs described under Release 1.5.

Open: the ECO's routing of the patch's nets, the missed register and the
fanout limit, then its timing, views and sign-off, and the release run
of release 1.5 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone,
about three hours with the base rebuild).
