#!/usr/bin/env python3
# Synchronizer flop metastability deck

import argparse
import os
import pathlib
import re
import sys

CELL = "sg13g2_sdfrbpq_1"

CORNERS = {
    "slow": {"models": "mos_ss", "vdd": 1.08, "temp": 125.0},
    "typ": {"models": "mos_tt", "vdd": 1.20, "temp": 25.0},
}


def read_cell(cdl_path):
    lines = []
    inside = False
    for raw in cdl_path.read_text().splitlines():
        line = raw.strip()
        if re.match(rf"\.SUBCKT\s+{CELL}\s", line, re.IGNORECASE):
            inside = True
        if not inside:
            continue
        if line.startswith("*") or not line:
            continue

        # Call the kit's MOS models as subcircuits, which CDL writes as M cards
        if line[0] in "Mm":
            line = "X" + line
        lines.append(line)

        if line.upper().startswith(".ENDS"):
            break
    if not lines or not lines[-1].upper().startswith(".ENDS"):
        sys.exit(f"error: {CELL} not found complete in {cdl_path}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=sorted(CORNERS), default="slow")
    parser.add_argument("--edge", choices=["rise", "fall"], default="rise")
    parser.add_argument("--load", type=float, default=10e-15, help="Q load in F")
    parser.add_argument("--period", type=float, default=7.272e-9, help="clock period in s")
    parser.add_argument("--clock-slew", type=float, default=0.2e-9, help="0 to 100 % ramp in s")
    parser.add_argument("--data-slew", type=float, default=0.2e-9, help="0 to 100 % ramp in s")
    parser.add_argument("--reltol", type=float, default=1e-6)
    parser.add_argument("--max-step", type=float, default=2e-12, help="transient step limit in s")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
    cdl = pdk / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
    models = pdk / "libs.tech/ngspice/models/cornerMOSlv.lib"
    for path in (cdl, models):
        if not path.is_file():
            sys.exit(f"error: missing {path}")

    corner = CORNERS[args.corner]
    vdd = corner["vdd"]
    half = vdd / 2

    # Place the first edge to load the old value and the second to sample
    first_edge = 0.5e-9
    second_edge = 3.5e-9
    high = min(args.period / 2, second_edge - first_edge - 2 * args.clock_slew)
    clock_mid = second_edge + args.clock_slew / 2
    stop = second_edge + args.period / 2
    old = 0.0 if args.edge == "rise" else vdd
    cross = "rise" if args.edge == "rise" else "fall"
    captured = f"qend > {half}" if args.edge == "rise" else f"qend < {half}"

    deck = f"""* {CELL} metastability, {args.corner} corner, D {args.edge}
.lib {models} {corner['models']}
.temp {corner['temp']}
.options reltol={args.reltol:g} abstol=1e-15 vntol=1e-9 method=gear noinit

{chr(10).join(read_cell(cdl))}

Vvdd vdd 0 {vdd}
Vscd scd 0 0
Vsce sce 0 0
Vrst rst 0 PWL(0 0 0.2n 0 0.3n {vdd})
Vclk clk 0 PWL(0 0 {first_edge:.4g} 0 {first_edge + args.clock_slew:.4g} {vdd} {first_edge + high:.4g} {vdd} {first_edge + high + args.clock_slew:.4g} 0 {second_edge:.4g} 0 {second_edge + args.clock_slew:.4g} {vdd})
Vd d 0 PULSE({old} {vdd - old} 2n {args.data_slew} {args.data_slew} 100n 200n)
Xflop q clk d rst scd sce vdd 0 {CELL}
Cload q 0 {args.load}

.control
set num_threads = 1
set numdgt = 15

* Declare every vector before the first run so it lives in the const plot
let clock_mid = {clock_mid}
let data_slew = {args.data_slew}
let pv = vector(7)
let pv[0] = {old}
let pv[1] = {vdd - old}
let pv[3] = data_slew
let pv[4] = data_slew
let pv[5] = 100n
let pv[6] = 200n
let tcq = 0
let tcq_normal = 0
let early = clock_mid - 1n
let late = clock_mid + 0.5n
let middle = 0
let qend = 0
let points = 0
let step = 0
let balance = 0
let window = 0
let offset = 0
let exponent = 0

* Measure the normal clock-to-Q with data 1 ns ahead
let pv[2] = clock_mid - 1n - data_slew / 2
alter @vd[pulse] = pv
tran {args.max_step:g} {stop}
let tcq_normal = -1
meas tran tq when v(q)={half} {cross}=1 td={second_edge}
let tcq_normal = tq - clock_mid
print tcq_normal
destroy all

* Bisect the data arrival between captured and missed
while step < 56
  let middle = (early + late) / 2
  let pv[2] = middle - data_slew / 2
  alter @vd[pulse] = pv
  tran {args.max_step:g} {stop}
  let points = length(time)
  let qend = v(q)[points - 1]
  if {captured}
    let early = middle
  else
    let late = middle
  end
  destroy all
  let step = step + 1
end
let balance = early - clock_mid
let window = late - early
print balance window

* Sweep the offset ahead of the balance point
let exponent = -10
while exponent > -20.1
  let offset = 10 ^ exponent
  let pv[2] = early - offset - data_slew / 2
  alter @vd[pulse] = pv
  tran {args.max_step:g} {stop}
  let tcq = -1
  meas tran tq when v(q)={half} {cross}=1 td={second_edge}
  let tcq = tq - clock_mid
  print offset tcq
  destroy all
  let exponent = exponent - 0.25
end
quit
.endc
.end
"""
    pathlib.Path(args.output).write_text(deck)
    print(f"wrote {args.output} ({args.corner}, D {args.edge}, load {args.load:g} F)")


if __name__ == "__main__":
    main()
