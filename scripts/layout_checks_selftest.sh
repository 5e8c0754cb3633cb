#!/usr/bin/env bash
# Layout checks on spoiled inputs
set -uo pipefail
cd "$(dirname "$0")/.."

scratch=${SELFTEST_DIR:-build/layout_checks/selftest}
source_odb=${SELFTEST_ODB:-build/dmap/final/6_final.odb}
python=${PYTHON_EXE:-python3}
openroad_run="openroad -no_init -threads 2 -exit"
mkdir -p "$scratch"
passed=0
failed=0

# Run a check that must fail, and look for the line that names the fault
expect_fail() {
    local name=$1
    local pattern=$2
    shift 2
    local log="$scratch/$name.log"
    echo "== $name: expecting FAIL"
    "$@" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ]; then
        echo "   the check passed a spoiled input, see $log"
        failed=$((failed + 1))
    elif ! grep -Eq -- "$pattern" "$log"; then
        echo "   the check failed with status $status but without a line matching '$pattern', see $log"
        failed=$((failed + 1))
    else
        grep -E -- "$pattern" "$log" | head -3 | sed 's/^/   seen: /'
        passed=$((passed + 1))
    fi
}

# Spoil copies of the layout
echo "== spoiling copies of $source_odb in $scratch"
if ! SPOIL_ODB=$source_odb SPOIL_DIR=$scratch $openroad_run scripts/layout_checks_spoil.tcl > "$scratch/spoil.log" 2>&1; then
    tail -5 "$scratch/spoil.log"
    echo "LAYOUT CHECKS SELFTEST FAIL: no spoiled copies"
    exit 1
fi
grep -E '^(Moved|Wrote)' "$scratch/spoil.log" | sed 's/^/   /'
moved_sink=$(cat "$scratch/clock_moved.txt")

# Lower the Gray bus limits on the layout as given
# Every Gray bus report here writes its synchronizer resolution times into the scratch folder, so
# that the file of the real report, which sync-mtbf-layout reads, is left as it was.
expect_fail gray_limits '^FAIL  u_lane_buffer0.u_write_sync .*delay over 0.1 ns, skew over 0.001 ns' \
    env LAYOUT_CORNER=slow LAYOUT_CHECK_LOGS="$scratch" GRAY_DELAY_LIMIT=0.1 GRAY_SKEW_LIMIT=0.001 \
    $openroad_run scripts/gray_bus_report.tcl

# Lengthen one pointer bit
expect_fail gray_moved '^FAIL  u_lane_buffer0.u_write_sync .*skew over 1.0 ns' \
    env LAYOUT_CORNER=slow LAYOUT_CHECK_LOGS="$scratch" LAYOUT_ODB="$scratch/gray_moved.odb" LAYOUT_PARASITICS=placement \
    $openroad_run scripts/gray_bus_report.tcl

# Lower the limit between the two synchronizer stages
expect_fail sync_stage_limit '^FAIL  u_lane_buffer0.u_write_sync .*delay and setup over 0.1 ns' \
    env LAYOUT_CORNER=slow LAYOUT_CHECK_LOGS="$scratch" SYNC_STAGE_LIMIT=0.1 $openroad_run scripts/gray_bus_report.tcl

# Move a core_clk sink away from its tree
expect_fail clock_moved '^FAIL  core_clk .*skew over 0.6 ns' \
    env LAYOUT_CORNER=slow LAYOUT_ODB="$scratch/clock_moved.odb" LAYOUT_PARASITICS=placement \
    $openroad_run scripts/clock_tree_report.tcl
if grep -E '^core_clk +latest' "$scratch/clock_moved.log" | grep -qF "$moved_sink"; then
    grep -E '^core_clk +latest' "$scratch/clock_moved.log" | sed 's/^/   seen: /'
else
    echo "   the latest core_clk sink is not the moved $moved_sink"
    failed=$((failed + 1))
fi

# Change and drop the starting utilization
expect_fail utilization_45 '^FAIL  starting utilization 45.0%' \
    env LAYOUT_ODB="$scratch/utilization_45.odb" $openroad_run scripts/utilization_check.tcl
expect_fail utilization_missing '^FAIL  .* has no starting_utilization property' \
    env LAYOUT_ODB="$scratch/utilization_missing.odb" $openroad_run scripts/utilization_check.tcl

# Write a small GDS with one TopMetal2 box, and one without
if ! "$python" - "$scratch" > "$scratch/gds.log" 2>&1 <<'EOF'
import os
import sys

sys.path.insert(0, "scripts")
import klayout.db as kdb
from no_topmetal2 import default_map, layer_number

scratch = sys.argv[1]
for name, layer in (("topmetal2_box", "TopMetal2"), ("metal1_box", "Metal1")):
    number, datatypes = layer_number(default_map(), layer)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dmap")
    top.shapes(layout.layer(number, 0)).insert(kdb.Box(0, 0, 10000, 10000))
    layout.write(os.path.join(scratch, name + ".gds"))
    print(f"Wrote {name}.gds with a box on {layer} ({number}/0)")
EOF
then
    cat "$scratch/gds.log"
    echo "LAYOUT CHECKS SELFTEST FAIL: no test GDS"
    exit 1
fi
sed 's/^/   /' "$scratch/gds.log"
expect_fail topmetal2_box '^FAIL  1 shapes on TopMetal2' "$python" scripts/no_topmetal2.py "$scratch/topmetal2_box.gds"
echo "== metal1_box: expecting PASS"
if "$python" scripts/no_topmetal2.py "$scratch/metal1_box.gds" > "$scratch/metal1_box.log" 2>&1; then
    grep PASS "$scratch/metal1_box.log" | sed 's/^/   seen: /'
    passed=$((passed + 1))
else
    echo "   a GDS without TopMetal2 failed, see $scratch/metal1_box.log"
    failed=$((failed + 1))
fi

# Report the verdict
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "LAYOUT CHECKS SELFTEST FAIL"
    exit 1
fi
echo "LAYOUT CHECKS SELFTEST PASS"
