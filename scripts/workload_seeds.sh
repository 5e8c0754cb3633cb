#!/usr/bin/env bash
# Long workload over seeds
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=(${WORKLOAD_SEEDS:-$(seq 1 25)})
jobs=${WORKLOAD_JOBS:-4}
worst_count=${WORKLOAD_WORST_SEEDS:-3}
netlist=${WORKLOAD_NETLIST:-build/dmap/final/6_final.v}
limit=${WORKLOAD_TIMEOUT:-3600}
work=${WORKLOAD_DIR:-build/workload_long}/seeds
lane_capacity=16
start=$SECONDS

finish() {
    echo "Sweep took $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "WORKLOAD SEEDS PASS"
    else
        echo "WORKLOAD SEEDS FAIL"
    fi
    exit "$1"
}

# Take the mode and whether to simulate
mode=${1:-rtl}
case $mode in
    rtl|netlist) ;;
    *) echo "ERROR unknown mode $mode, expected rtl or netlist"; finish 2 ;;
esac
case ${2:-} in
    "") simulate=yes ;;
    --no-run) simulate=no ;;
    *) echo "ERROR unknown option $2, expected nothing or --no-run"; finish 2 ;;
esac
if [ "$simulate" = yes ] && [ "$mode" = netlist ] && [ ! -f "$netlist" ]; then
    echo "ERROR missing netlist $netlist"
    finish 2
fi
mkdir -p "$work"
echo "Long workload at seeds ${seeds[*]} in $work"
[ "$mode" = rtl ] || echo "Then the netlist $netlist at the $worst_count worst seeds of the RTL"

# Name a run's log after its seed and mode
log_name() {
    if [ "$2" = rtl ]; then
        echo "seed$1"
    else
        echo "seed$1_$2"
    fi
}

# Run the workload at some seeds, a few at a time on two threads each
run_seeds() {
    local run_mode=$1
    shift
    echo "Running $# seeds on the $run_mode, $jobs at a time"
    for seed in "$@"; do
        rm -f "$work/$(log_name "$seed" "$run_mode")".{log,status} "$work/s$seed/$run_mode/run.log"
        (
            began=$SECONDS
            name=$(log_name "$seed" "$run_mode")
            timeout $((2 * limit + 600)) env WORKLOAD_SEED="$seed" WORKLOAD_DIR="$work/s$seed" NUM_CORES=2 \
                bash scripts/workload_long.sh "$run_mode" "$netlist" > "$work/$name.log" 2>&1
            status=$?
            echo "$status" > "$work/$name.status"
            echo "  seed $seed ($run_mode) ended with status $status in $((SECONDS - began)) s"
        ) &
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            sleep 2
        done
    done
    wait
}

# Read one figure of a log, empty when it is missing
figure() {
    grep -E "$2" "$1" 2> /dev/null | tail -1 | sed -E "s#.*$2.*#\\1#"
}

# Judge one run, add its table row and its failures, and keep its ranking key
rows=()
reasons=()
declare -A rank_key
judge() {
    local seed=$1
    local run_mode=$2
    local name
    name=$(log_name "$seed" "$run_mode")
    local log=$work/$name.log
    local run_log=$work/s$seed/$run_mode/run.log
    local status="" result="" mismatches="" overflow="" discarded=""
    local complete=no
    local problems=()
    status=$(cat "$work/$name.status" 2> /dev/null)
    if [ ! -f "$log" ]; then
        result=none
        problems+=("log $log missing")
    elif [ -z "$status" ]; then
        result=none
        problems+=("exit status missing")
    elif [ "$status" = 124 ]; then
        result=timeout
        problems+=("timed out")
    else
        result=$(figure "$log" "^WORKLOAD LONG (PASS|FAIL) \\($run_mode\\)$")
        result=${result:-none}
        [ "$result" = PASS ] || problems+=("workload verdict $result")
        if [ "$status" != 0 ] && { [ "$status" != 1 ] || [ "$result" = PASS ]; }; then
            problems+=("exit status $status")
        fi
    fi

    # Read the bench's own lines
    local held=() count=() edges=()
    local peak=0 edge_sum=0
    if [ ! -f "$run_log" ]; then
        problems+=("run log $run_log missing")
    else
        complete=yes
        mismatches=$(figure "$run_log" 'LLR stream drained: [0-9]+ words taken, [0-9]+ compared, ([0-9]+) differ')
        overflow=$(figure "$run_log" 'OVERFLOW_COUNT ([0-9]+/[0-9]+/[0-9]+/[0-9]+),')
        discarded=$(figure "$run_log" 'DISCARD_COUNT ([0-9]+),')
        [ -n "$mismatches" ] || problems+=("no LLR stream figure")
        [ -n "$overflow" ] || problems+=("no overflow counts")
        [ -n "$discarded" ] || problems+=("no discard count")
        [ -n "$mismatches" ] && [ -n "$overflow" ] || complete=no
        [ -z "$mismatches" ] || [ "$mismatches" = 0 ] || problems+=("$mismatches LLR mismatches")
        [ -z "$overflow" ] || [ "$overflow" = 0/0/0/0 ] || problems+=("overflow counts $overflow")
        [ -z "$discarded" ] || [ "$discarded" = 0 ] || problems+=("$discarded words discarded")
        for n in 0 1 2 3; do
            held[$n]=$(figure "$run_log" "^FIGURE lane_buffer_peak$n ([0-9]+)$")
            count[$n]=$(figure "$run_log" "^FIGURE $count_figure$n ([0-9]+)$")
            edges[$n]=$(figure "$run_log" "^FIGURE lane_full_edges$n ([0-9]+)$")
            for value in "${held[$n]}:lane_buffer_peak" "${count[$n]}:$count_figure" "${edges[$n]}:lane_full_edges"; do
                if [ -z "${value%%:*}" ]; then
                    problems+=("no FIGURE ${value#*:}$n")
                    complete=no
                fi
            done
            [ -z "${count[$n]}" ] || [ "${count[$n]}" -le "$lane_capacity" ] \
                || problems+=("lane $n $count_figure ${count[$n]}, over $lane_capacity")
            [ -z "${count[$n]}" ] || [ "${count[$n]}" -le "$peak" ] || peak=${count[$n]}
            edge_sum=$((edge_sum + ${edges[$n]:-0}))
        done
    fi

    # Rank only an RTL run with every figure
    local held_text count_text
    held_text=$(IFS=/; echo "${held[*]}")
    count_text=$(IFS=/; echo "${count[*]}")
    if [ "$run_mode" = rtl ] && [ "$complete" = yes ]; then
        rank_key[$seed]="$peak $(( ${overflow//\// + } )) $mismatches $edge_sum $seed"
    fi
    rows+=("$(printf '%6s  %-8s %-8s %10s %10s %10s  %-12s %s' "$seed" "$run_mode" "$result" "${mismatches:-missing}" \
        "${overflow:-missing}" "${discarded:-missing}" "${held_text:-missing}" "${count_text:-missing}")")
    for problem in "${problems[@]}"; do
        reasons+=("seed $seed, $run_mode: $problem")
    done
}

# Run the RTL at every seed
if [ "$simulate" = yes ]; then
    run_seeds rtl "${seeds[@]}"
fi

# Rank by the demand peak when any run prints it, else by the full-flag count peak
if grep -q '^FIGURE lane_demand_peak' "$work"/s*/*/run.log 2> /dev/null; then
    count_figure=lane_demand_peak
    count_name="lane side's demand peak (its count at a lane edge with a valid word, plus one)"
else
    count_figure=lane_full_count_peak
    count_name="lane side's full-flag count peak (no run prints a demand peak)"
fi
for seed in "${seeds[@]}"; do
    judge "$seed" rtl
done

# Run the netlist at the worst seeds
if [ "$mode" = netlist ]; then
    worst=($(for seed in "${!rank_key[@]}"; do echo "${rank_key[$seed]}"; done \
        | sort -k1,1nr -k2,2nr -k3,3nr -k4,4nr -k5,5n | head -"$worst_count" | cut -d' ' -f5))
    echo
    echo "Worst seeds of the RTL by the $count_name, then overflows, mismatches and full lane edges: ${worst[*]:-none}"
    if [ ${#worst[@]} -lt "$worst_count" ]; then
        reasons+=("only ${#worst[@]} RTL runs with every figure to rank, $worst_count needed")
    fi
    if [ "$simulate" = yes ] && [ ${#worst[@]} -gt 0 ]; then
        run_seeds netlist "${worst[@]}"
    fi
    for seed in "${worst[@]}"; do
        judge "$seed" netlist
    done
fi

# Print the table and the failures
echo
echo "The count column is the $count_name."
printf '%6s  %-8s %-8s %10s %10s %10s  %-12s %s\n' seed mode result mismatches overflow discarded \
    "held 0/1/2/3" "count 0/1/2/3"
printf '%s\n' "${rows[@]}"
echo
for reason in "${reasons[@]}"; do
    echo "  FAIL  $reason"
done
[ ${#reasons[@]} -eq 0 ]
finish $?
