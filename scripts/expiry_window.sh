#!/usr/bin/env bash
# Merge expiry across the wrap
set -uo pipefail
cd "$(dirname "$0")/.."

merge=$(realpath -m "${1:-rtl/event_merge.sv}")
work=$(realpath -m "${EXPIRY_CHECK_DIR:-build/expiry_window}")
threads=${NUM_CORES:-2}
limit=${EXPIRY_CHECK_TIMEOUT:-900}
checks=$(realpath scripts)
start=$SECONDS

finish() {
    echo "Check took $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "EXPIRY WINDOW PASS"
    else
        echo "EXPIRY WINDOW FAIL"
    fi
    exit "$1"
}

# Check the tools and inputs
for tool in verilator sby yosys z3 timeout; do
    if ! command -v $tool > /dev/null; then
        echo "ERROR $tool not found"
        finish 2
    fi
done
for file in "$merge" "$checks/expiry_window_tb.sv" "$checks/expiry_window_formal.sv"; do
    if [ ! -f "$file" ]; then
        echo "ERROR missing $file"
        finish 2
    fi
done
rm -rf "$work"
mkdir -p "$work"
echo "Checking $merge in $work"

# Prove the rule for every head time, lag and window
#
# Every input but the three values is fixed, so a bounded run past the
# check cycle covers every case. z3 runs it, because the installed Yices
# can pass a false property on wide sums.
cat > "$work/expiry_window.sby" <<EOF
[tasks]
prove
reach

[options]
prove: mode bmc
reach: mode cover
depth 28

[engines]
smtbmc z3

[script]
read_slang expiry_window_formal.sv event_merge.sv --top expiry_window_formal
prep -top expiry_window_formal

[files]
expiry_window_formal.sv $checks/expiry_window_formal.sv
event_merge.sv $merge
EOF
echo "Proving with SBY (smtbmc z3)"
failed=0
for task in prove reach; do
    timeout "$limit" sby -f "$work/expiry_window.sby" $task > "$work/sby_$task.log" 2>&1
    verdict=$(grep -o "DONE ([A-Z]*" "$work/sby_$task.log" | tail -1 | cut -d'(' -f2)
    echo "SBY $task: ${verdict:-no verdict}"
    grep -E "failed assertion|counterexample" "$work/sby_$task.log"
    if [ "$verdict" != PASS ]; then
        failed=1
    fi
done

# Sweep the lags near half the wrap and near zero at four windows
echo "Building the sweep with Verilator on $threads threads"
if ! timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --top-module expiry_window_tb --Mdir "$work/obj" -o expiry_window_tb -j "$threads" \
        --build-jobs "$threads" "$merge" "$checks/expiry_window_tb.sv" > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "ERROR build failed, log in $work/build.log"
    finish 2
fi
echo "Sweeping lags 2^23 - 70000 to 2^23 + 70000 and -70000 to 69999 at windows 0, 1, 208 and 65535"
timeout "$limit" "$work/obj/expiry_window_tb" | tee "$work/run.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ]; then
    echo "ERROR simulation ended with status $status"
    finish 2
fi
if ! grep -q "^EXPIRY CHECK PASS" "$work/run.log"; then
    failed=1
fi
finish $failed
