#!/usr/bin/env bash
# Own checks and sign-off of the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

mode=${1:-own-checks}
build=${BUILD_DIR:-build/dmap}
config=${SIGNOFF_CONFIG:-signoff/dmap.toml}
config_name=$(basename "$config" .toml)
# Hold make off the stages before the final database of a build that another flow made (the ECO)
keep_final=()
if [ "$mode" = eco ] || [ "$mode" = eco-early ]; then
    eco_build=$(mkdir -p "$build" && cd "$build" && pwd)
    final=$eco_build/final
    keep_final=(-o "$final/6_final.odb" -o "$final/6_final.gds" -o "$eco_build/views/dmap_pins.txt")
fi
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
if [ "$mode" = signoff ] || [ "$mode" = eco ]; then
    signoff_log="$logs/check_signoff_command.log"
    signoff_start=$SECONDS
    echo "== signoff_command: signoff run $config, in the background"
    bash -c "signoff run $config -j ${SIGNOFF_JOBS:-7} ${SIGNOFF_FLAGS:-} --out build/signoff/$config_name | tee $logs/signoff_verdict.txt; \
        [ \${PIPESTATUS[0]} -eq 0 ] && grep -Eq '^SIGNOFF (PASS|OPEN)' $logs/signoff_verdict.txt" > "$signoff_log" 2>&1 &
    signoff_pid=$!
fi

# Run the checks that the command does not make
if [ "$mode" = signoff ] || [ "$mode" = own-checks ]; then
    for target in scan-sim gray-bus-report clock-tree-report utilization-check no-topmetal2 model-check-views four-state workload-long \
            workload-long-netlist workload-seeds-netlist lane-occupancy lost-marker-seeds; do
        run "$target" make --no-print-directory "$target"
    done
fi

# Check the ECO inside the patched copy of the tree
eco_make() {
    make --no-print-directory -C "$eco_build/src" BUILD_DIR="$eco_build" "${keep_final[@]}" "$@"
}

# Check the patched RTL while the layout is built
if [ "$mode" = eco-early ]; then
    for target in four-state workload-long lost-marker-seeds four-state-selftest workload-long-selftest \
            workload-seeds-selftest; do
        run "$target" eco_make "$target"
    done
    run eco-checks make --no-print-directory BUILD_DIR=build/dmap eco-checks
    run eco-checks-selftest make --no-print-directory BUILD_DIR=build/dmap eco-checks-selftest
fi

# Check the ECO's layout and netlist
if [ "$mode" = eco ]; then
    for target in scan-sim gray-bus-report clock-tree-report no-topmetal2 model-check-views workload-long-netlist \
            workload-seeds-netlist lane-occupancy scan-sim-selftest layout-checks-selftest model-check-views-selftest \
            lane-occupancy-selftest; do
        run "$target" eco_make "$target"
    done
    run utilization-check env LAYOUT_ODB="$final/6_final.odb" \
        openroad -no_init -threads "${NUM_CORES:-8}" -exit scripts/utilization_check.tcl
    run check-floorplan-selftest make --no-print-directory BUILD_DIR=build/dmap check-floorplan-selftest
fi

# See every check fail once on a spoiled input
if [ "$mode" = signoff ] || [ "$mode" = own-checks-selftest ]; then
    for target in scan-sim-selftest layout-checks-selftest four-state-selftest check-floorplan-selftest \
            model-check-views-selftest workload-long-selftest workload-seeds-selftest lane-occupancy-selftest; do
        run "$target" make --no-print-directory "$target"
    done
fi

# Wait for the signoff command
if [ "$mode" = signoff ] || [ "$mode" = eco ]; then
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
