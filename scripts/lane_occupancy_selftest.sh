#!/usr/bin/env bash
# Lane occupancy model self-test
set -uo pipefail
cd "$(dirname "$0")/.."

# Take a finished long workload run and a scratch folder
run=${1:-build/workload_long/rtl}
scratch=${OCCUPANCY_SCRATCH:-build/lane_occupancy_selftest}
for file in "$run/run.log" "$run/cases/workload/meta.hex"; do
    if [ ! -f "$file" ]; then
        echo "ERROR missing $file, run scripts/workload_long.sh rtl first"
        echo "LANE OCCUPANCY SELFTEST FAIL"
        exit 2
    fi
done
rm -rf "$scratch"
mkdir -p "$scratch"
echo "Self-test of scripts/lane_occupancy.py on $run, scratch $scratch"

failed=0
model() {
    python3 scripts/lane_occupancy.py "$@" > "$scratch/last.log" 2>&1
}

# Expect the model to refuse a spoiled input
refuse() {
    local label=$1
    shift
    if model "$@"; then
        echo "  FAIL  accepted: $label"
        failed=1
    elif ! grep -q '^ERROR ' "$scratch/last.log"; then
        echo "  FAIL  refused without a message: $label"
        tail -3 "$scratch/last.log" | sed 's/^/        /'
        failed=1
    else
        echo "  pass  refused: $label ($(grep -m1 '^ERROR ' "$scratch/last.log" | cut -c7-90))"
    fi
}

# Make a fresh copy of the case and the log to spoil
fresh() {
    rm -rf "$scratch/case" "$scratch/run.log"
    cp -r "$run/cases/workload" "$scratch/case"
    cp "$run/run.log" "$scratch/run.log"
}

# Accept the good input
fresh
if model "$scratch/case" "$scratch/run.log" && grep -q '^LANE OCCUPANCY DONE' "$scratch/last.log" \
        && grep -Eq '^ +0 +[0-9]+ +[0-9]+ +[0-9]+ +(>=)?-?[0-9]+$' "$scratch/last.log"; then
    echo "  pass  accepted the good case and log"
    sed -n '/ideal peak/,/^$/p' "$scratch/last.log" | sed 's/^/        /'
else
    echo "  FAIL  the good case and log were not accepted"
    tail -5 "$scratch/last.log" | sed 's/^/        /'
    failed=1
fi

# Run the analysis option on the good input
if model "$scratch/case" "$scratch/run.log" --analysis --latency 4 --lag 40 \
        && grep -Eq '^ +0 +4 +yes +[0-9]+$' "$scratch/last.log"; then
    echo "  pass  analysis option gives a lane 0 figure"
else
    echo "  FAIL  analysis option gave no lane 0 figure"
    tail -5 "$scratch/last.log" | sed 's/^/        /'
    failed=1
fi

# Spoil the case
fresh
rm "$scratch/case/lane2.hex"
refuse "lane2.hex missing" "$scratch/case" "$scratch/run.log"

fresh
sed -i '1000s/.*/0004zz17/' "$scratch/case/lane0.hex"
refuse "lane0.hex with a word that is not hex" "$scratch/case" "$scratch/run.log"

fresh
sed -i '$d' "$scratch/case/lane1.hex"
refuse "lane1.hex one word short of meta.hex" "$scratch/case" "$scratch/run.log"

fresh
sed -i '3s/.*/00000006/' "$scratch/case/schedule.hex"
refuse "schedule.hex with a traffic hold" "$scratch/case" "$scratch/run.log"

# Spoil the log
fresh
refuse "run.log missing" "$scratch/case" "$scratch/missing.log"

fresh
sed -i '/^FIGURE lane_demand_peak0 /d' "$scratch/run.log"
refuse "run.log without lane_demand_peak0" "$scratch/case" "$scratch/run.log"

fresh
sed -i 's/^FIGURE lane_buffer_peak2 .*/FIGURE lane_buffer_peak2 twelve/' "$scratch/run.log"
refuse "run.log with a FIGURE line that does not parse" "$scratch/case" "$scratch/run.log"

fresh
sed -i '/traffic starts at/d' "$scratch/run.log"
refuse "run.log without the traffic start" "$scratch/case" "$scratch/run.log"

fresh
sed -i 's/^FIGURE lane_first_edge_ns3 .*/FIGURE lane_first_edge_ns3 2.000/' "$scratch/run.log"
refuse "run.log with another lane 3 clock phase" "$scratch/case" "$scratch/run.log"

fresh
refuse "a case without its log" "$scratch/case"

# Spoil the sweep folder
mkdir -p "$scratch/sweep/s3/rtl"
refuse "a sweep folder without a case" --sweep "$scratch/sweep"
refuse "a sweep folder that does not exist" --sweep "$scratch/no_sweep"

echo
if [ "$failed" -eq 0 ]; then
    echo "LANE OCCUPANCY SELFTEST PASS"
else
    echo "LANE OCCUPANCY SELFTEST FAIL"
fi
exit "$failed"
