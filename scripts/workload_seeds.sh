#!/usr/bin/env bash
# Long workload over several seeds
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=(${WORKLOAD_SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12})
jobs=${WORKLOAD_JOBS:-3}
work=${WORKLOAD_DIR:-build/workload_long}/seeds
mkdir -p "$work"
echo "Long workload at seeds ${seeds[*]}, $jobs at a time, 2 threads each, in $work"

# Run each seed in a folder of its own
run_seed() {
    WORKLOAD_SEED=$1 WORKLOAD_DIR="$work/s$1" NUM_CORES=2 bash scripts/workload_long.sh rtl > "$work/seed$1.log" 2>&1
    echo "  seed $1 ended with status $?"
}
for seed in "${seeds[@]}"; do
    run_seed "$seed" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 2
    done
done
wait

# Tabulate the seeds
failed=0
echo
printf '%6s  %-6s %10s %10s %10s %12s\n' seed result mismatches overflow discarded "lane 0 peak"
for seed in "${seeds[@]}"; do
    log=$work/seed$seed.log
    result=$(sed -nE 's/^WORKLOAD LONG (PASS|FAIL).*/\1/p' "$log" | tail -1)
    mismatches=$(sed -nE 's/^  mismatches +([0-9]+)$/\1/p' "$log" | tail -1)
    overflow=$(sed -nE 's|^  overflow count, lanes 0/1/2/3 +([0-9/]+)$|\1|p' "$log" | tail -1)
    discarded=$(sed -nE 's/^  discarded words +([0-9]+)$/\1/p' "$log" | tail -1)
    peak=$(sed -nE 's/^  lane 0 words held, peak \(of 16\) +([0-9]+)$/\1/p' "$log" | tail -1)
    if [ "$result" != PASS ]; then
        failed=1
    fi
    printf '%6s  %-6s %10s %10s %10s %12s\n' "$seed" "${result:-none}" "${mismatches:-missing}" \
        "${overflow:-missing}" "${discarded:-missing}" "${peak:-missing}"
done
echo
if [ "$failed" -eq 0 ]; then
    echo "WORKLOAD SEEDS PASS"
else
    echo "WORKLOAD SEEDS FAIL"
fi
exit "$failed"
