#!/usr/bin/env bash
# The strict antenna check on a spoiled input: a small layout in which three gates have a plate of
# Metal1 on their input, the second with a diode on Metal1, the third with a diode that only Metal2
# joins (antenna_strict_selftest.py). The check must fail, name both transistors of the first and
# third gates, and pass the second.
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${1:-build/antenna_strict_selftest}
python=${PYTHON_EXE:-python3}
cell_gds=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
rm -rf "$scratch"
mkdir -p "$scratch"

if ! "$python" scripts/antenna_strict_selftest.py "$cell_gds" "$scratch/selftest.gds" "$scratch/boxes.txt"; then
    echo "ANTENNA STRICT SELFTEST FAIL: no spoiled layout"
    exit 1
fi
bash scripts/antenna_strict.sh "$scratch/selftest.gds" "$scratch/check" antenna_selftest > "$scratch/check.log" 2>&1
status=$?
cat "$scratch/check.log"
if [ "$status" -ne 1 ]; then
    echo "ANTENNA STRICT SELFTEST FAIL: the check gave status $status on the spoiled layout, not 1"
    exit 1
fi

# Sort the failing gates into the boxes of the two plates
python3 - "$scratch/boxes.txt" "$scratch/check.log" <<'PY'
import re
import sys

boxes = {}
for line in open(sys.argv[1]):
    name, *corners = line.split()
    boxes[name] = [float(c) for c in corners]
found = {name: 0 for name in boxes}
for line in open(sys.argv[2]):
    match = re.match(r"FAIL  gate at \((\S+), (\S+)\) to \((\S+), (\S+)\): (Ant\.b_Metal1 \d+)", line)
    if not match:
        continue
    x, y = float(match.group(1)), float(match.group(2))
    for name, (x1, y1, x2, y2) in boxes.items():
        if x1 <= x <= x2 and y1 <= y <= y2:
            found[name] += 1
print(f"Transistors failing at Metal1: {found['bare']} of the bare gate, {found['protected']} of the protected one, "
      f"{found['late']} of the one whose diode Metal2 joins")
if found != {"bare": 2, "protected": 0, "late": 2}:
    print("ANTENNA STRICT SELFTEST FAIL: expected the transistors of the bare and late gates and nothing else")
    sys.exit(1)
print("ANTENNA STRICT SELFTEST PASS: the check fails the bare gate and the late diode, and passes the diode on Metal1")
PY
