#!/usr/bin/env bash
# Own checks and sign-off of the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-own-checks}
build=${BUILD_DIR:-build/dmap}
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

# Run the signoff command first for a full sign-off
if [ "$mode" = signoff ]; then
    run signoff_command bash -c "signoff run signoff/dmap.toml -j ${NUM_CORES:-8} ${SIGNOFF_FLAGS:-} --out build/signoff/dmap | tee $logs/signoff_verdict.txt; \
        [ \${PIPESTATUS[0]} -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN)' $logs/signoff_verdict.txt"
fi

# Run the checks that the command does not make
if [ "$mode" = signoff ] || [ "$mode" = own-checks ]; then
    for target in scan-sim gray-bus-report clock-tree-report utilization-check no-topmetal2 model-check-views four-state workload-long \
            workload-long-netlist workload-seeds-netlist lane-occupancy lost-marker-seeds; do
        run "$target" make --no-print-directory "$target"
    done
fi

# See every check fail once on a spoiled input
if [ "$mode" = signoff ] || [ "$mode" = own-checks-selftest ]; then
    for target in scan-sim-selftest layout-checks-selftest four-state-selftest check-floorplan-selftest \
            model-check-views-selftest workload-long-selftest workload-seeds-selftest lane-occupancy-selftest; do
        run "$target" make --no-print-directory "$target"
    done
fi

echo "Summary in $summary"
cat "$summary"
exit $failed
