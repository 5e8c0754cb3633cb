#!/usr/bin/env bash
# Merge after a marker that leaves a silent lane behind
set -uo pipefail
cd "$(dirname "$0")/.."

merge=$(realpath -m "${1:-rtl/event_merge.sv}")
work=$(realpath -m "${STALE_CHECK_DIR:-build/stale_stamp}")
limit=${STALE_CHECK_TIMEOUT:-3600}
checks=$(realpath scripts)
start=$SECONDS

finish() {
    echo "Check took $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "STALE STAMP PASS"
    else
        echo "STALE STAMP FAIL"
    fi
    exit "$1"
}

# Check the tools and inputs
for tool in sby yosys z3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "ERROR $tool not found"
        finish 2
    fi
done
for file in "$merge" "$checks/stale_stamp_formal.sv"; do
    if [ ! -f "$file" ]; then
        echo "ERROR missing $file"
        finish 2
    fi
done
rm -rf "$work"
mkdir -p "$work"
echo "Checking $merge in $work"

# Prove that no event leaves on the cleared stamp
#
# Every input but the free times, window and delays is fixed, so a bounded
# run past the last check covers every case. The run takes about ten
# minutes on z3. opt_dff -sat removes the stale marks, which stay 0 with
# drop_pulse tied low; left in, they held z3 on the last step for over 40
# minutes.
cat > "$work/stale_stamp.sby" <<EOF
[tasks]
prove
reach

[options]
prove: mode bmc
reach: mode cover
depth 32

[engines]
smtbmc z3

[script]
read_slang stale_stamp_formal.sv event_merge.sv --top stale_stamp_formal
prep -top stale_stamp_formal
opt_dff -sat
opt_clean

[files]
stale_stamp_formal.sv $checks/stale_stamp_formal.sv
event_merge.sv $merge
EOF
failed=0
for task in reach prove; do
    echo "Running SBY $task (smtbmc z3)"
    timeout "$limit" sby -f "$work/stale_stamp.sby" $task > "$work/sby_$task.log" 2>&1
    verdict=$(grep -o "DONE ([A-Z]*" "$work/sby_$task.log" | tail -1 | cut -d'(' -f2)
    echo "SBY $task: ${verdict:-no verdict}"
    grep -E "failed assertion|counterexample" "$work/sby_$task.log"
    if [ "$verdict" != PASS ]; then
        failed=1
    fi
done
finish $failed
