#!/usr/bin/env bash
# Own checks and sign-off of the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-own-checks}
case "$mode" in
    rtl | signoff | own-checks | own-checks-selftest) ;;
    *) echo "ERROR unknown mode $mode (rtl, signoff, own-checks or own-checks-selftest)"; exit 2 ;;
esac
build=${BUILD_DIR:-build/dmap}
config=${SIGNOFF_CONFIG:-signoff/dmap.toml}
config_name=$(basename "$config" .toml)
logs="$build/logs"
mkdir -p "$logs"
summary="$logs/own_checks_$mode.txt"
: > "$summary"
failed=0

# Run one target, keep its log and time
run() {
    local name=$1
    shift
    local log="$logs/check_$name.log"
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        echo "$name passed in $((SECONDS - start)) s" | tee -a "$summary"
    else
        echo "$name FAILED in $((SECONDS - start)) s, see $log" | tee -a "$summary"
        tail -5 "$log" | sed 's/^/   | /'
        failed=1
    fi
}

# Start the signoff command for a full sign-off; the own checks run beside it
# The command takes SIGNOFF_JOBS threads (7) and the own checks up to 8, within the machine's 15 cores.
if [ "$mode" = signoff ]; then
    signoff_log="$logs/check_signoff_command.log"
    signoff_start=$SECONDS
    echo "== signoff_command: signoff run $config, in the background"
    bash -c "signoff run $config -j ${SIGNOFF_JOBS:-7} ${SIGNOFF_FLAGS:-} --out build/signoff/$config_name | tee $logs/signoff_verdict.txt; \
        [ \${PIPESTATUS[0]} -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN)' $logs/signoff_verdict.txt" > "$signoff_log" 2>&1 &
    signoff_pid=$!
fi

# Start the strict antenna check of the stream, which takes long, beside the others
if [ "$mode" = signoff ] || [ "$mode" = own-checks ]; then
    antenna_log="$logs/check_antenna-strict.log"
    antenna_start=$SECONDS
    echo "== antenna-strict: make antenna-strict, in the background"
    make --no-print-directory antenna-strict > "$antenna_log" 2>&1 &
    antenna_pid=$!
fi

# Run the checks that the command does not make
if [ "$mode" = signoff ] || [ "$mode" = own-checks ]; then
    for target in scan-sim gray-bus-report sync-mtbf-layout clock-tree-report utilization-check no-topmetal2 model-check-views \
            workload-long-netlist workload-seeds-netlist lane-occupancy; do
        run "$target" make --no-print-directory "$target"
    done
fi

# Check the RTL, also while the layout is built
if [ "$mode" = rtl ]; then
    for target in four-state workload-long lost-marker-seeds merge-proofs reg-port-reset four-state-selftest \
            workload-long-selftest workload-seeds-selftest merge-proofs-selftest reg-port-reset-selftest; do
        run "$target" make --no-print-directory "$target"
    done
fi

# See every check fail once on a spoiled input
if [ "$mode" = signoff ] || [ "$mode" = own-checks-selftest ]; then
    for target in scan-sim-selftest layout-checks-selftest sync-mtbf-layout-selftest check-floorplan-selftest model-check-views-selftest \
            lane-occupancy-selftest antenna-strict-selftest; do
        run "$target" make --no-print-directory "$target"
    done
fi

# Wait for the strict antenna check
if [ "$mode" = signoff ] || [ "$mode" = own-checks ]; then
    if wait "$antenna_pid"; then
        echo "antenna-strict passed in $((SECONDS - antenna_start)) s" | tee -a "$summary"
    else
        echo "antenna-strict FAILED in $((SECONDS - antenna_start)) s, see $antenna_log" | tee -a "$summary"
        tail -5 "$antenna_log" | sed 's/^/   | /'
        failed=1
    fi
fi

# Wait for the signoff command
if [ "$mode" = signoff ]; then
    if wait "$signoff_pid"; then
        echo "signoff_command passed in $((SECONDS - signoff_start)) s" | tee -a "$summary"
    else
        echo "signoff_command FAILED in $((SECONDS - signoff_start)) s, see $signoff_log" | tee -a "$summary"
        tail -5 "$signoff_log" | sed 's/^/   | /'
        failed=1
    fi
fi

echo "Summary in $summary"
cat "$summary"
exit $failed
