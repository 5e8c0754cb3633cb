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

![Placed dmap](doc/images/placed.png)

The picture shows the placed design (`make picture`, from the detailed
placement database): macros in grey, standard cells shaded by density and
coloured by unit (lane buffers red, merge orange, decode pale orange,
weighting light blue, update engine blue, accumulator green, scorer purple,
LLR output lilac, register port brown, control registers tan, monitor
pipeline grey).

This repository is not signed off. It holds the RTL, the testbench, the
reference model, constraints for both modes and the flow through detailed
placement. Clock-tree and routing stages exist (`make cts global_route`):
the trees meet setup and hold at both corners with placement parasitics,
but global routing still leaves 2 overflowing Metal3 edges next to
codebook 0, so detailed routing, GDS and a full sign-off run have not been
run (see runs/clock_tree_global_route.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Codewords per cycle (size) | 4 to 6, nearest 32,000 cells | 4; 46,972 cells without ABC buffers (49,901 at 5, 52,015 at 6) | first synthesis, [runs/synthesis_size.rst](runs/synthesis_size.rst) |
| Core cycles per symbol | at most 64 | 64 | `signoff run --only bench`, figure `bench_symbol_cycles` |
| Completion to LLR buffer | symbol time + 30 cycles | symbol time + 27 (91 cycles) | same run, `bench_llr_latency_cycles` |
| Sustained workload (30 M events/s per lane, +/-300 ppm, 8-word offset) | no overflow, LLRs equal the model | no overflow, 3,202 symbols equal the model | testbench run `workload` |
| Placed setup slack, slow corner, 5% OCV, 220 ps | -0.36 ns or better | -0.045 ns (TNS -0.045 ns), worst path a lane buffer's read mux | `make ci-flow place` with the codebook channel (this commit's flow), [runs/placement_timing.rst](runs/placement_timing.rst) |
| Starting utilization | 50% | 49.9% at the floorplan (scan flops counted), 53.3% after placement repair; core 2169.6 x 1447.7 um | same run |
| Mutants caught by the testbench | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `signoff run --only mutants` at commit 2feb991 |
| Insertion delay and skew after the tree (placement parasitics) | 2.7 ns; core 0.6 ns, lanes 0.5 ns | core 2.728 ns (missed), skew 0.528 ns; lanes at most 1.317 ns, skew 0.109 ns | `make cts` in build/route, runs/clock_tree_global_route.rst |
| Gray-bus skew, IR drop | 1.0 ns; 3% | not measured (needs routing) | none |

## Required tools

- `signoff` (version 1.6 or later), the sign-off command: only its
  `SIGNOFF PASS` signs the design off. The project writes no copy, wrapper or
  test of its checks.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
  Verilator 5, Python 3, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`.

These come with the machine image; `.ci/run` checks for them and installs
the Debian packages it needs (`make`, `python3`, `git`).

## Use

The test command is

    make test

It runs the reference model's self-check, checks that the committed cases
equal a fresh run of the generator, runs `signoff run signoff/dmap.toml
--only lock,design,bench,mutants`, takes the flow from synthesis through
global placement with the floorplan check and its failing self-test, and
runs `signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

Other targets: `make place` (synthesis to detailed placement and the timing
report), `make cases` (regenerate `tests/cases/` from `model/gen_cases.py`),
`make bench`, `make picture`. Build results go to `build/`, which is not
committed; every result is rebuilt from committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dmap.sv` is the top |
| `tb/` | top-level self-checking testbench (twelve runs) |
| `model/` | reference model, case generator and the model's self-check |
| `tests/cases/` | generated testbench cases (made by `model/gen_cases.py`) |
| `constraints/` | `dmap_func.sdc` and `dmap_shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | own checks and the test runner |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, unit description, design review |
| `runs/` | run table and the record of each run that decided something |

## Status

Closed: specification, reference model, RTL of every unit at full size,
testbench with all twelve runs passing at P = 4 and its mutant score met,
constraints of both modes, flow through detailed placement on the designed
floorplan with placed slack inside the target.

Open: see `signoff/pending`. Global routing without overflow, detailed
routing, GDS, the full sign-off run in both modes, scan chain stitching, the
own scripts for Gray-bus skew, scan shift and four-state simulation,
coverage and RTL freeze.
