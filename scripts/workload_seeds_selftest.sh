#!/usr/bin/env bash
# Seed sweep judgement on prepared logs
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORKLOAD_DIR:-build/workload_long}/seeds_selftest
failed=0
rm -rf "$work"
mkdir -p "$work"

# Write one passing long workload run, lane 0 at the given full-flag count peak and full edges
write_workload() {
    local folder=$1/seeds
    local seed=$2
    local mode=$3
    local peak=$4
    local edges=$5
    local demand=${6:-}
    local name=seed$seed
    [ "$mode" = rtl ] || name=seed${seed}_$mode
    mkdir -p "$folder/s$seed/$mode"
    printf '%s\n' "Mode $mode, work folder $folder/s$seed/$mode, 2 threads" "Simulated in 14 s, status 0" \
        "BENCH PASS" "  pass  no lane buffer overflow" "Runtime 83 s" "WORKLOAD LONG PASS ($mode)" \
        > "$folder/$name.log"
    echo 0 > "$folder/$name.status"
    {
        echo "[4950148.213 ns] workload: LLR stream drained: 10402 words taken, 10402 compared, 0 differ; mon_out checked in 680712 cycles"
        echo "[4953979.427 ns] workload: LATE_COUNT 0, DISCARD_COUNT 0, OVERFLOW_COUNT 0/0/0/0, GUARD_SUM 1536, STATUS 0x00f0"
        echo "FIGURE symbol_cycles 64"
        echo "BENCH PASS"
        echo "FIGURE probe_core_cycles 681377"
        echo "FIGURE lane_buffer_peak0 $((peak - 1))"
        echo "FIGURE lane_full_count_peak0 $peak"
        echo "FIGURE lane_full_edges0 $edges"
        [ -z "$demand" ] || echo "FIGURE lane_demand_peak0 $demand"
        for n in 1 2 3; do
            echo "FIGURE lane_buffer_peak$n $((13 - 3 * n))"
            echo "FIGURE lane_full_count_peak$n $((14 - 3 * n))"
            echo "FIGURE lane_full_edges$n 0"
            [ -z "$demand" ] || echo "FIGURE lane_demand_peak$n $((14 - 3 * n))"
        done
        echo "FIGURE ring_slots_peak 7"
    } > "$folder/s$seed/$mode/run.log"
}

# Write one passing lost_marker run
write_lost_marker() {
    local folder=$1/lost_marker_seeds
    local seed=$2
    mkdir -p "$folder"
    {
        echo "[0.000 ns] lost_marker: seed $seed, core_clk 7.272 ns, lane_clk 15.995/16.005/15.995/16.005 ns"
        echo "[330379.144 ns] lost_marker: LLR stream drained: 280 words taken, 126 compared, 0 differ; mon_out checked in 45355 cycles"
        echo "[334206.162 ns] lost_marker: LATE_COUNT 0, DISCARD_COUNT 656, OVERFLOW_COUNT 0/0/0/0, GUARD_SUM 0, STATUS 0x00f1"
        echo "[334206.162 ns] lost_marker: every check passed"
        echo "BENCH PASS"
        echo "FIGURE probe_core_cycles 45887"
        for n in 0 1 2 3; do
            echo "FIGURE lane_buffer_peak$n $((14 - 3 * n))"
            echo "FIGURE lane_full_count_peak$n $((15 - 3 * n))"
            echo "FIGURE lane_full_edges$n 0"
        done
        echo "- Verilator: \$finish at 334us; walltime 0.793 s; speed 421.552 us/s"
    } > "$folder/seed$seed.log"
    echo 0 > "$folder/seed$seed.status"
}

# Run a judgement on a prepared folder and expect its status and a line of its output
expect() {
    local name=$1
    local status=$2
    local line=$3
    shift 3
    echo "== $name"
    env WORKLOAD_DIR="$work/$name" WORKLOAD_SEEDS="1 2 3 4" LOST_MARKER_SEEDS="1 2 3" "$@" > "$work/$name.log" 2>&1
    local actual=$?
    grep -E '^  FAIL|^Worst|SEEDS (PASS|FAIL)$' "$work/$name.log" | sed 's/^/   | /'
    if [ "$actual" -ne "$status" ]; then
        echo "   the judgement ended with status $actual, expected $status"
        failed=1
    elif ! grep -Eq "$line" "$work/$name.log"; then
        echo "   the judgement ended with status $actual, but printed no line matching '$line'"
        failed=1
    else
        echo "   as expected"
    fi
}

# Prepare four passing RTL runs, with the demand peak if asked
prepare_good() {
    write_workload "$1" 1 rtl 14 0 "${2:+15}"
    write_workload "$1" 2 rtl 16 1 "${2:+16}"
    write_workload "$1" 3 rtl 15 0 "${2:+16}"
    write_workload "$1" 4 rtl 16 3 "${2:+14}"
}
for name in good good_netlist overflow hidden_overflow mismatch missing_figure missing_log timeout crash netlist_missing; do
    prepare_good "$work/$name"
done
for seed in 4 2 3; do
    write_workload "$work/good_netlist" $seed netlist 16 1
    write_workload "$work/netlist_missing" $seed netlist 16 1
done
for name in good_demand demand_over demand_partial; do
    prepare_good "$work/$name" demand
done

# See the good sets pass, and the worst seeds picked by the figure that the logs carry
expect good 0 '^WORKLOAD SEEDS PASS$' bash scripts/workload_seeds.sh rtl --no-run
expect good_netlist 0 "^Worst seeds .*full-flag count peak.*: 4 2 3$" bash scripts/workload_seeds.sh netlist --no-run
for seed in 2 3 1; do
    write_workload "$work/good_demand" $seed netlist 16 1 15
done
expect good_demand 0 "^Worst seeds .*demand peak.*: 2 3 1$" bash scripts/workload_seeds.sh netlist --no-run

# Fail an overflow that the workload check also failed
spoiled=$work/overflow/seeds
sed -i 's/^WORKLOAD LONG PASS (rtl)$/WORKLOAD LONG FAIL (rtl)/' "$spoiled/seed3.log"
echo 1 > "$spoiled/seed3.status"
sed -i -e 's/0 differ;/408 differ;/' -e 's|DISCARD_COUNT 0, OVERFLOW_COUNT 0/0/0/0|DISCARD_COUNT 7550, OVERFLOW_COUNT 1/0/0/0|' \
    "$spoiled/s3/rtl/run.log"
expect overflow 1 '^  FAIL  seed 3, rtl: overflow counts 1/0/0/0$' bash scripts/workload_seeds.sh rtl --no-run

# Fail an overflow and a mismatch in the figures of a run that says PASS
sed -i 's|OVERFLOW_COUNT 0/0/0/0|OVERFLOW_COUNT 0/1/0/0|' "$work/hidden_overflow/seeds/s2/rtl/run.log"
expect hidden_overflow 1 '^  FAIL  seed 2, rtl: overflow counts 0/1/0/0$' bash scripts/workload_seeds.sh rtl --no-run
sed -i 's/0 differ;/1 differ;/' "$work/mismatch/seeds/s4/rtl/run.log"
expect mismatch 1 '^  FAIL  seed 4, rtl: 1 LLR mismatches$' bash scripts/workload_seeds.sh rtl --no-run

# Fail a missing figure, a missing log, a time-out and a crash
sed -i '/^FIGURE lane_full_count_peak2 /d' "$work/missing_figure/seeds/s2/rtl/run.log"
expect missing_figure 1 '^  FAIL  seed 2, rtl: no FIGURE lane_full_count_peak2$' bash scripts/workload_seeds.sh rtl --no-run
rm "$work/missing_log/seeds/seed4.log"
expect missing_log 1 '^  FAIL  seed 4, rtl: log .*seed4.log missing$' bash scripts/workload_seeds.sh rtl --no-run
echo 124 > "$work/timeout/seeds/seed1.status"
sed -i '/^WORKLOAD LONG/d' "$work/timeout/seeds/seed1.log"
expect timeout 1 '^  FAIL  seed 1, rtl: timed out$' bash scripts/workload_seeds.sh rtl --no-run
echo 139 > "$work/crash/seeds/seed3.status"
sed -i '/^WORKLOAD LONG/d' "$work/crash/seeds/seed3.log"
sed -i '/^BENCH PASS$/,$d' "$work/crash/seeds/s3/rtl/run.log"
expect crash 1 '^  FAIL  seed 3, rtl: exit status 139$' bash scripts/workload_seeds.sh rtl --no-run

# Fail a demand peak over the buffer, and a run without the demand peak that the others print
sed -i 's/^FIGURE lane_demand_peak0 16$/FIGURE lane_demand_peak0 17/' "$work/demand_over/seeds/s2/rtl/run.log"
expect demand_over 1 '^  FAIL  seed 2, rtl: lane 0 lane_demand_peak 17, over 16$' bash scripts/workload_seeds.sh rtl --no-run
sed -i '/^FIGURE lane_demand_peak/d' "$work/demand_partial/seeds/s4/rtl/run.log"
expect demand_partial 1 '^  FAIL  seed 4, rtl: no FIGURE lane_demand_peak0$' bash scripts/workload_seeds.sh rtl --no-run

# Fail a missing netlist run at one of the worst seeds
rm "$work/netlist_missing/seeds/seed2_netlist.log"
expect netlist_missing 1 '^  FAIL  seed 2, netlist: log .*seed2_netlist.log missing$' \
    bash scripts/workload_seeds.sh netlist --no-run

# Judge the lost_marker sweep the same way
for name in lost_good lost_overflow lost_missing_figure lost_timeout lost_missing_log; do
    for seed in 1 2 3; do
        write_lost_marker "$work/$name" $seed
    done
done
expect lost_good 0 '^LOST MARKER SEEDS PASS$' bash scripts/lost_marker_seeds.sh --no-run
spoiled=$work/lost_overflow/lost_marker_seeds/seed2.log
sed -i -e 's/0 differ;/8 differ;/' -e 's|OVERFLOW_COUNT 0/0/0/0|OVERFLOW_COUNT 1/0/0/0|' -e 's/^BENCH PASS$/BENCH FAIL/' "$spoiled"
expect lost_overflow 1 '^  FAIL  seed 2: overflow counts 1/0/0/0$' bash scripts/lost_marker_seeds.sh --no-run
sed -i '/^FIGURE lane_buffer_peak1 /d' "$work/lost_missing_figure/lost_marker_seeds/seed3.log"
expect lost_missing_figure 1 '^  FAIL  seed 3: no FIGURE lane_buffer_peak1$' bash scripts/lost_marker_seeds.sh --no-run
echo 124 > "$work/lost_timeout/lost_marker_seeds/seed1.status"
expect lost_timeout 1 '^  FAIL  seed 1: timed out' bash scripts/lost_marker_seeds.sh --no-run
rm "$work/lost_missing_log/lost_marker_seeds/seed3.log"
expect lost_missing_log 1 '^  FAIL  seed 3: log .*seed3.log missing$' bash scripts/lost_marker_seeds.sh --no-run

echo
if [ "$failed" -eq 0 ]; then
    echo "WORKLOAD SEEDS SELFTEST PASS: both sweeps pass the good logs and fail every spoiled one"
else
    echo "WORKLOAD SEEDS SELFTEST FAIL"
fi
exit $failed
