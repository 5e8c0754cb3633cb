#!/usr/bin/env bash
# lost_marker over bench seeds
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=(${LOST_MARKER_SEEDS:-$(seq 1 25)})
jobs=${LOST_MARKER_JOBS:-4}
threads=${NUM_CORES:-2}
limit=${LOST_MARKER_TIMEOUT:-600}
work=${WORKLOAD_DIR:-build/workload_long}/lost_marker_seeds
start=$SECONDS

finish() {
    echo "Sweep took $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "LOST MARKER SEEDS PASS"
    else
        echo "LOST MARKER SEEDS FAIL"
    fi
    exit "$1"
}

case ${1:-} in
    "") simulate=yes ;;
    --no-run) simulate=no ;;
    *) echo "ERROR unknown option $1, expected nothing or --no-run"; finish 2 ;;
esac
mkdir -p "$work"
echo "lost_marker at bench seeds ${seeds[*]} in $work"

if [ "$simulate" = yes ]; then

    # Check the tools and inputs
    for tool in python3 verilator timeout; do
        if ! command -v $tool > /dev/null; then
            echo "ERROR $tool not found"
            finish 2
        fi
    done
    srams=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    macros=("$srams"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_256x48_c2_bm_bist.v
            "$srams"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
            "$srams"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
            "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
    for file in "${macros[@]}" tests/cases/lost_marker/meta.hex; do
        if [ ! -f "$file" ]; then
            echo "ERROR missing $file"
            finish 2
        fi
    done

    # Build the bench once, with the occupancy probe bound into the RTL
    read -r -a sources <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
    echo "Building with Verilator on $threads threads"
    build_start=$SECONDS
    rm -rf "$work/obj"
    if ! timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique \
            --x-assign unique --top-module dmap_tb --Mdir "$work/obj" -o lost_marker_tb -j "$threads" \
            --build-jobs "$threads" -Itb -Irtl "${macros[@]}" tb/clock_gate_cell.sv "${sources[@]}" \
            tb/workload_probe_bind.sv tb/workload_probe.sv tb/dmap_tb.sv > "$work/build.log" 2>&1; then
        grep -E '%Error' "$work/build.log" | head -20
        echo "ERROR the build failed, see $work/build.log"
        finish 2
    fi
    echo "Built in $((SECONDS - build_start)) s"

    # Run each seed, a few at a time
    run_seed() {
        local seed=$1
        local began=$SECONDS
        timeout "$limit" "$work/obj/lost_marker_tb" +verilator+seed+1 +test=lost_marker +seed="$seed" \
            +cases=tests/cases +period_ns=7.272 > "$work/seed$seed.log" 2>&1
        local status=$?
        echo "$status" > "$work/seed$seed.status"
        echo "  seed $seed ended with status $status in $((SECONDS - began)) s"
    }
    echo "Running $jobs at a time"
    for seed in "${seeds[@]}"; do
        rm -f "$work/seed$seed.log" "$work/seed$seed.status"
        run_seed "$seed" &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            sleep 1
        done
    done
    wait
fi

# Read one figure of a log, empty when it is missing
figure() {
    grep -E "$2" "$1" 2> /dev/null | tail -1 | sed -E "s#.*$2.*#\\1#"
}

# Show the demand peak when any log prints it, else the full-flag count peak
if [ "$(grep -l '^FIGURE lane_demand_peak' "$work"/seed*.log 2> /dev/null | wc -l)" -gt 0 ]; then
    count_figure=lane_demand_peak
    echo "The count column is the lane side's demand peak (count at a lane edge with a valid word, plus one)."
else
    count_figure=lane_full_count_peak
    echo "The count column is the lane side's full-flag count peak (no log prints a demand peak)."
fi

# Judge each seed and tabulate it
failed=0
reasons=()
echo
printf '%6s  %-8s %10s %10s %10s  %-12s %s\n' seed result mismatches overflow discarded "held 0/1/2/3" \
    "count 0/1/2/3"
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    problems=()
    status=$(cat "$work/seed$seed.status" 2> /dev/null)
    if [ ! -f "$log" ]; then
        result=none
        problems+=("log $log missing")
    elif [ -z "$status" ]; then
        result=none
        problems+=("exit status missing")
    elif [ "$status" = 124 ]; then
        result=timeout
        problems+=("timed out after $limit s")
    else
        result=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 | cut -d' ' -f2)
        result=${result:-none}
        [ "$status" = 0 ] || problems+=("exit status $status")
        [ "$result" = PASS ] || problems+=("last bench verdict $result")
        grep -q '^BENCH FAIL' "$log" && [ "$result" = PASS ] && problems+=("BENCH FAIL before BENCH PASS")
    fi

    # Read the bench's own lines
    mismatches=""
    overflow=""
    discarded=""
    held=()
    count=()
    if [ -f "$log" ]; then
        mismatches=$(figure "$log" 'LLR stream drained: [0-9]+ words taken, [0-9]+ compared, ([0-9]+) differ')
        overflow=$(figure "$log" 'OVERFLOW_COUNT ([0-9]+/[0-9]+/[0-9]+/[0-9]+),')
        discarded=$(figure "$log" 'DISCARD_COUNT ([0-9]+),')
        [ -n "$mismatches" ] || problems+=("no LLR stream figure")
        [ -n "$overflow" ] || problems+=("no overflow counts")
        [ -n "$discarded" ] || problems+=("no discard count")
        [ -z "$mismatches" ] || [ "$mismatches" = 0 ] || problems+=("$mismatches LLR mismatches")
        [ -z "$overflow" ] || [ "$overflow" = 0/0/0/0 ] || problems+=("overflow counts $overflow")
        for n in 0 1 2 3; do
            held[$n]=$(figure "$log" "^FIGURE lane_buffer_peak$n ([0-9]+)$")
            count[$n]=$(figure "$log" "^FIGURE $count_figure$n ([0-9]+)$")
            [ -n "${held[$n]}" ] || problems+=("no FIGURE lane_buffer_peak$n")
            [ -n "${count[$n]}" ] || problems+=("no FIGURE $count_figure$n")
        done
    fi
    held_text=$(IFS=/; echo "${held[*]}")
    count_text=$(IFS=/; echo "${count[*]}")
    printf '%6s  %-8s %10s %10s %10s  %-12s %s\n' "$seed" "$result" "${mismatches:-missing}" \
        "${overflow:-missing}" "${discarded:-missing}" "${held_text:-missing}" "${count_text:-missing}"
    for problem in "${problems[@]}"; do
        reasons+=("seed $seed: $problem")
    done
    [ ${#problems[@]} -eq 0 ] || failed=1
done

echo
echo "Discards and peaks are listed but not judged, because the case drops markers and resets lanes on purpose."
for reason in "${reasons[@]}"; do
    echo "  FAIL  $reason"
done
finish $failed
