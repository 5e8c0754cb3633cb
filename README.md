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

The picture shows the routed design of release 1.3 (`make picture`, from
the final database): macros in grey, standard cells shaded by density and
coloured by unit (lane buffers red, merge orange, decode pale orange,
weighting light blue, update engine blue, accumulator green, scorer purple,
LLR output lilac, register port brown, control registers tan, monitor
pipeline grey), and the spare-cell clusters in yellow (490 cells in 35
clusters, one in each bin of a 7 x 5 grid).

## Release 1.3

Release 1.3 is the commit of main that first carries this section. Its
layout and figures come from one uninterrupted
`make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 171ec7f,
with `build/` linked to a folder under /var/cache, on 8 threads (run record
`runs/release_1_3.rst`). The commits after 171ec7f change no design,
constraint or flow file; they add the run records, the documents, the
pending list and the release run's views.

The sign-off command ended
`SIGNOFF FAIL dmap (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: lock, frozen, levels, faults, record`.
One clock pin of the gated clock `u_symbol_scorer.maximum_clk` has 175.0 ps
of slew at the typical corner against 150 ps, and the run's clock tree
stage did not repeat the development run whose views were committed, so
`rebuilt` failed on the timing models and the clock table. Both stand in
`signoff/pending` with their causes, and release 1.3 is not signed off.
Setup (0.061 ns at slow) and hold (0.053 ns at fast), electrical, DRC, LVS,
equivalence, crossings, the benches, coverage and mutants pass.
`signoff run --release`, run on the development run's build, ended
`SIGNOFF FAIL dmap (not signed off): 28 passed; failed: clocks, record`
(its `record` compares with release 1.2's figures). In the release run the
own checks up to the long workload on the netlist passed; the seed sweep
and every check after it failed when the machine's disk filled up. The seed
sweep with the netlist at seeds 13, 22 and 23 had passed on the release
build earlier, and all own checks and self-tests passed on the development
run's build (`runs/release_1_3.rst`).

Release 1.3 differs from release 1.2 in the lane crossing, which takes the
long sustained workload from 13 failing seeds of 1 to 25 to none (run
record `runs/lane_buffer_margin.rst`, design review rows W1 and W2), in
`reg_ack` and `llr_valid`, which now come from flip-flops of their own so
that the timing models have one arc each (rows M1 and M2), in the timing
models, which no longer count the constraints' driving cell and match flat
timing within 2 ps on every arc, in 490 spare cells for metal-only changes,
and in an ECO that buffers weak gates on long routed wires.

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

Figures from the release run of release 1.3 (`runs/release_1_3.rst`) unless
the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core cycles per symbol | at most 64 | 64 | sign-off `bench`, figure `bench_symbol_cycles` |
| Completion to LLR buffer | symbol time + 30 cycles | symbol time + 28 (92 cycles) | same run, `bench_llr_latency_cycles` |
| Sustained workload (30 M events/s per lane, +/-300 ppm, 8-word offset, decoder stalls) | no overflow, LLRs equal the model | at seeds 1 to 25 on the RTL and at the three worst on the final netlist: every LLR equal to the model, no overflow, discard or late event; lane 0's peak count with the arriving word 15 or 16 of 16, against 15 or 16 for an ideal merge | `make workload-seeds-netlist`, `make lane-occupancy`, `make workload-long`, `make workload-long-netlist` |
| `lost_marker` at bench seeds 1 to 25 | LLRs equal the model | all 25 pass | `make lost-marker-seeds` |
| Coverage, lines and branches | 90% | lines 100%, branches 98.92%, one exclusion with its reason | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 30 of 30, 19 of 20. The survivor in control logic (`symbol_scorer.sv`, bank A's word-0 read forced on) is proven equivalent at the scorer's outputs by `make scorer-equivalence`; one mutant of the log table's read enable, set aside by the command, is proven equivalent by `make log-table-equivalence` | sign-off `mutants` |
| Setup slack, slow corner, 5% OCV, 220 ps | 0 | 0.061 ns | sign-off `slack` |
| Hold slack, fast corner | 0 | 0.053 ns, shift mode included | sign-off `slack` |
| SRAM input slew, slow corner | 0.595 ns | at most 0.497 ns | sign-off `electrical` |
| Clock pin slew, typical corner | 150 ps | 175.0 ps on one pin of the gated clock `u_symbol_scorer.maximum_clk` (not met, `signoff/pending`) | sign-off `clocks` |
| Insertion delay, all sinks and macros | 2.7 ns on every clock | core 2.580 ns, lanes at most 1.339 ns, reg 1.213 ns (slow) | `make clock-tree-report` |
| Clock skew, all sinks | core 0.6 ns, lanes 0.5 ns | core 0.523 ns slow, 0.330 ns fast; lanes at most 0.141 ns | same |
| Gray pointers and handshake, delay and skew | 5.0 ns, 1.0 ns | Gray pointers at most 0.59 ns of delay and 0.20 ns of skew; request and acknowledge 0.97 and 1.72 ns; held address 0.257 ns and held write data 0.236 ns of skew at slow | `make gray-bus-report` |
| Timing models against flat timing | within 10 ps optimistic, 0.1 ns pessimistic | every arc within 2 ps at slow, typical and fast | `make model-check-views` |
| Static IR drop at the chip's TopMetal2 feed points (100.8 um pitch) | 3% per rail | 0.128% on VDD, 0.146% on VSS (1.75 mV) | sign-off `ir` |
| Power at the workload | none | 105.3 mW at the typical corner | sign-off `power` |
| Placed utilization | 50% starting | 50.2% starting, 58.6% final | `make utilization-check` |
| Scan chains | about 600 flip-flops, one domain each | 17 chains: 12 of 586 or 587 on core_clk, 4 of 522 to 524 on the lane clocks, 57 on reg_clk, the 35 spare flip-flops included; every chain shifts a pattern through | `make scan-sim` |
| Spare cells | about 1% of the logic cells | 490 in 35 clusters, every standard cell within 350 um of one | `make check-floorplan` |
| Four-state reset simulation | no control output unknown after reset | none unknown | `make four-state` |
| TopMetal2 | empty | no shape | `make no-topmetal2` |
| DRC, LVS | clean | DRC: no marker (density not checked by the command); LVS: every pin and port on its net (SRAMs as black boxes) | sign-off `drc`, `lvs` |
| Hand-off views equal the committed ones | equal | 2 of 6: the timing models and the clock table of the development run differed from the release run's, whose clock tree stage did not repeat it (not met, `signoff/pending`); the release run's views are committed since | sign-off `rebuilt` |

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
and its self-test, takes the flow from synthesis through global placement
with the floorplan and scan-chain check and its failing self-test, and runs
`signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

`make signoff` builds the layout from a clean checkout to GDS (synthesis,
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
`make own-checks-selftest`. Build results go to `build/`, which is not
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
| `views/` | hand-off abstract, timing models at three corners, clock and pin tables (generated by `make views`) |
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
- A lane that stays silent but out of reset for about 8 ms breaks the
  window rule: near the end of the longest epochs the per-lane window limits
  can expire a word that the reference model holds (design review row D8,
  fix proposed, not made), and beyond 2^23 time units the specification's
  rule itself issues events out of order (row D9).
- The flow does not repeat exactly from the clock tree stage on: two runs
  from the same detailed placement at 8 threads ended `optimize_mirroring`
  14 um of wire length apart, and the layouts then differ slightly
  (`runs/release_1_3.rst`). A new `make signoff` may therefore fail
  `rebuilt` against the committed views. Release 1.2's runs had repeated.
- A core reset that falls inside the setup window of a `reg_clk` edge while
  a transfer waits can, by reasoning, make the register port repeat a write
  (row D10). No test covers it.

## Status

Closed: specification, reference model, RTL at full size with the lane
crossing of release 1.3, testbench with the long sustained workload at seeds
1 to 25, coverage and mutant scores, constraints of both modes, the flow
from synthesis to GDS with spare cells and the timing ECO as stages of
`make signoff`, the own checks with their self-tests, the hand-off views
with models that match flat timing, and the integration notes.

Open: one clock-pin slew miss at the typical corner (175.0 ps against 150 ps
on one pin) and the unrepeated clock tree stage that failed `rebuilt`
(both in `signoff/pending`), so release 1.3 is not signed off. Its fix,
which makes the flow move registers off the branch nets of gated clock
trees too, is kept as `runs/gated_branch_sinks.diff` and has not been
through a layout run. The later review's findings D8 to D11 are open.
