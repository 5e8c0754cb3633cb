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

The picture shows the routed design (`make picture`, from the final
database): macros in grey, standard cells shaded by density and coloured by
unit (lane buffers red, merge orange, decode pale orange, weighting light
blue, update engine blue, accumulator green, scorer purple, LLR output
lilac, register port brown, control registers tan, monitor pipeline grey).

The design is not signed off. The full sign-off run on the routed GDS ends
`SIGNOFF OPEN`: 27 checks pass, and the items of the three open ones (slack,
clocks and electrical) are listed in `signoff/pending` by class with their
figures, together with the misses of the project's own checks. The run record
`runs/first_full_pass.rst` gives the results.

## RTL freeze

The RTL is frozen at commit d8b1a22 ("Clear the register acknowledge on every
core reset ..."). The outline fixed then, derived in the plan from the
synthesized cell area with scan flip-flops (985,969 um2) and the macros
(581,936 um2) at 50% and 1.5:1:

| Outline | Value |
|---|---|
| Core | 2,169.12 x 1,447.74 um |
| Die | 2,189.28 x 1,470.42 um |
| Aspect ratio | 1.498 |
| Starting utilization | 49.9% (scan flip-flops counted) |

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and coverage runs in CI.

## Targets and results

Figures from the full sign-off run of the final layout (`make signoff`,
`runs/first_full_pass.rst`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core cycles per symbol | at most 64 | 64 | sign-off `bench`, figure `bench_symbol_cycles` |
| Completion to LLR buffer | symbol time + 30 cycles | symbol time + 27 (91 cycles) | same run, `bench_llr_latency_cycles` |
| Sustained workload (30 M events/s per lane, +/-300 ppm, 8-word offset) | no overflow, LLRs equal the model | no overflow, 3,202 symbols equal the model | bench run `workload` |
| Coverage, lines and branches | 90% | lines 100% (1,601 of 1,601), branches 99.1% (629 of 635), one exclusion with its reason | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff run --only coverage,mutants` on the frozen RTL |
| Setup slack, slow corner, 5% OCV, 220 ps | 0 | -0.214 ns on 20 endpoints (missed, pending) | sign-off `slack` |
| Hold slack, fast corner | 0 | 0.050 ns (met), shift mode included | sign-off `slack` |
| Flow's last slack against sign-off's | close | flow -0.214 ns, sign-off -0.214 ns (setup, slow) | `flow/final.tcl` and sign-off `slack` |
| Insertion delay, all sinks and macros | 2.7 ns on every clock | core 2.816 ns (missed), lanes at most 1.352 ns, reg 0.512 ns (slow) | `make clock-tree-report` |
| Clock skew, all sinks | core 0.6 ns, lanes 0.5 ns | core 0.970 ns slow (missed), 0.558 ns fast; lanes at most 0.143 ns | same |
| Gray pointers and handshake, delay and skew | 5.0 ns, 1.0 ns | pointers at most 0.57 ns with 0.21 ns skew; held register address 1.955 ns and write data 1.321 ns of skew (missed) | `make gray-bus-report` |
| Static IR drop at the chip's TopMetal2 feed points (100.8 um pitch) | 3% per rail | 0.069% on VDD and 0.068% on VSS (0.82 mV), at 1,247 feed points | sign-off `ir` |
| Power at the workload | none | 103.5 mW at the typical corner, 100% of pins annotated | sign-off `power` |
| Placed utilization | 50% starting | 49.9% starting, 53.5% after placement repair | `make utilization-check` |
| Scan chains | about 600 flip-flops, one domain each | 17 chains: 12 of 589 or 590 on core_clk, 4 of 521 on the lane clocks, 57 on reg_clk; every chain shifts a 704-bit pattern through | `make scan-sim` |
| Four-state reset simulation | no control output unknown after reset | none unknown (4,007 core and 729 reg_clk edges) | `make four-state` |
| TopMetal2 | empty | no shape | `make no-topmetal2` |
| DRC, LVS | clean | DRC: 862 KLayout rules, no marker (density not checked by the command); LVS: every pin and port on its net (SRAMs as black boxes) | sign-off `drc`, `lvs` |

## Required tools

- `signoff` (version 1.6 or later), the sign-off command: only its
  `SIGNOFF PASS` signs the design off. The project writes no copy, wrapper or
  test of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, Python 3, KLayout, and the IHP SG13G2 PDK in
  `$PDK_ROOT`.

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
floorplan, scan, grid, placement with chain stitching, clock trees, global
and detailed routing, two rounds of timing ECO, final database), writes the
hand-off views (`make views`), runs the sign-off command and then the
project's own checks and their self-tests (`scripts/own_checks.sh`). The
stage times go to `build/dmap/logs/stage_times.txt`. Other targets:
`make place`, `make cases`, `make bench`, `make picture`,
`make congestion-map`, `make own-checks`, `make own-checks-selftest`. Build
results go to `build/`, which is not committed.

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
| `doc/` | interface specification, plan, unit description, design review, integration notes |
| `runs/` | run table, the record of each run that decided something, `signoff.csv` |

## Status

Closed: specification, reference model, RTL at full size and frozen,
testbench, coverage and mutant scores, constraints of both modes, the flow
to a routed GDS with DRC and LVS run by the sign-off command, the full
sign-off run in both modes at the slow, typical and fast corners, the own
checks with their self-tests.

Open: see `signoff/pending`.
