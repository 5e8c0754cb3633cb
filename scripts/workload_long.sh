#!/usr/bin/env bash
# Long sustained workload
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the mode (rtl or netlist) and the netlist
mode=${1:-rtl}
netlist=${2:-build/dmap/final/6_final.v}
work=${WORKLOAD_DIR:-build/workload_long}/$mode
symbols=${WORKLOAD_SYMBOLS:-10402}
seed=${WORKLOAD_SEED:-102947}
cases=${WORKLOAD_CASES:-}
threads=${NUM_CORES:-4}
limit=${WORKLOAD_TIMEOUT:-3600}
minimum_symbols=${WORKLOAD_MIN_SYMBOLS:-10000}
minimum_rate=30.0
lane_capacity=16
ring_capacity=24
start=$SECONDS

finish() {
    echo "Runtime $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "WORKLOAD LONG PASS ($mode)"
    else
        echo "WORKLOAD LONG FAIL ($mode)"
    fi
    exit "$1"
}

# Check the inputs and tools
case $mode in
    rtl|netlist) ;;
    *) echo "ERROR unknown mode $mode, expected rtl or netlist"; finish 2 ;;
esac
pdk=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref
liberty=$pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$pdk/sg13g2_sram/verilog
for tool in python3 verilator yosys timeout; do
    if ! command -v $tool > /dev/null; then
        echo "ERROR $tool not found"
        finish 2
    fi
done
required=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
          tests/cases/workload/meta.hex)
[ "$mode" = netlist ] && required+=("$netlist" "$liberty")
for file in "${required[@]}"; do
    if [ ! -f "$file" ]; then
        echo "ERROR missing $file"
        finish 2
    fi
done
mkdir -p "$work"
echo "Mode $mode, work folder $work, $threads threads"

# Generate the case for the P of the committed cases
p=$(sed -n 7p tests/cases/workload/meta.hex | sed 's/^0*//')
if [ -z "$cases" ]; then
    cases=$work/cases
    stamp="p $p symbols $symbols seed $seed $(cat model/gen_cases.py model/dmap_model.py | md5sum | cut -c1-12)"
    if [ "$(cat "$cases/stamp" 2>/dev/null)" != "$stamp" ]; then
        echo "Generating $symbols symbols at P = $p, seed $seed"
        rm -rf "$cases"
        if ! python3 model/gen_cases.py --p "$p" --long "$symbols" --seed "$seed" --out "$cases"; then
            echo "ERROR the case generator failed"
            finish 2
        fi
        echo "$stamp" > "$cases/stamp"
    else
        echo "Case of $symbols symbols at P = $p, seed $seed, already generated"
    fi
fi
expected=$(( 16#$(sed -n 6p "$cases/workload/meta.hex") ))
echo "Case $cases/workload: $expected LLR words"

# Collect the design sources
sources=()
if [ "$mode" = rtl ]; then
    read -r -a sources <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
    sources+=(tb/workload_probe_bind.sv)
else
    echo "Netlist $netlist"

    # Model the kit cells from the Liberty
    if ! yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
            > /dev/null 2>&1; then
        echo "ERROR yosys could not model the cells, see $work/cells.log"
        finish 2
    fi
    echo "Cell models: $(grep -c '^module' "$work/cells.v") cells from $(basename "$liberty")"

    # Drop fillers and antenna diodes, which have no function
    grep -Ev '^\s*sg13g2_(fill|decap)_[0-9]+ \S+ \(\);$|^\s*sg13g2_antennanp \S+ \(\.A\([^()]*\)\);$' "$netlist" \
        > "$work/netlist.v"
    echo "Netlist: $(( $(wc -l < "$netlist") - $(wc -l < "$work/netlist.v") )) filler and antenna lines dropped"
    if ! python3 scripts/workload_probe_netlist.py "$work/netlist.v" "$work/probe_bind.sv"; then
        echo "ERROR the probe could not be placed in the netlist"
        finish 2
    fi
    sources=("$work/cells.v" "$work/netlist.v" "$work/probe_bind.sv")
fi
macros=("$srams"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_256x48_c2_bm_bist.v
        "$srams"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        "$srams"/RM_IHPSG13_2P_256x32_c2_bm_bist.v "$srams"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        "$srams"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# Build the bench
echo "Building with Verilator"
build_start=$SECONDS
rm -rf "$work/obj"
if ! timeout "$limit" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -DFUNCTIONAL --x-initial unique --x-assign unique \
        --top-module dmap_tb --Mdir "$work/obj" -o workload_tb -j "$threads" --build-jobs "$threads" \
        --output-split 20000 --output-split-cfuncs 2000 -Itb -Irtl \
        "${macros[@]}" tb/clock_gate_cell.sv "${sources[@]}" tb/workload_probe.sv tb/dmap_tb.sv \
        > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -20
    echo "ERROR the build failed, see $work/build.log"
    finish 2
fi
echo "Built in $((SECONDS - build_start)) s"

# Run the workload
echo "Simulating"
run_start=$SECONDS
timeout "$limit" "$work/obj/workload_tb" +verilator+seed+1 +test=workload +cases="$cases" +period_ns=7.272 \
    ${WORKLOAD_PLUSARGS:-} > "$work/run.log" 2>&1 &
simulation=$!

# Report progress while it runs
reported=$SECONDS
while kill -0 $simulation 2> /dev/null; do
    sleep 2
    if [ $((SECONDS - reported)) -ge 30 ]; then
        reported=$SECONDS
        taken=$(grep -o '[0-9]* of [0-9]* LLR words taken' "$work/run.log" | tail -1)
        echo "  $((SECONDS - run_start)) s: ${taken:-setting up}"
    fi
done
wait $simulation
run_status=$?
echo "Simulated in $((SECONDS - run_start)) s, status $run_status"
grep -E 'ERROR|BENCH (PASS|FAIL)' "$work/run.log" | head -20

# Read the figures
figure() {
    grep -E "$1" "$work/run.log" | tail -1 | sed -E "s|.*$1.*|\\1|"
}
failed=0
check() {
    if [ "$1" = ok ]; then
        printf '  pass  %s\n' "$2"
    else
        printf '  FAIL  %s\n' "$2"
        failed=1
    fi
}
taken=$(figure 'LLR stream drained: ([0-9]+) words taken')
compared=$(figure 'words taken, ([0-9]+) compared')
differ=$(figure 'compared, ([0-9]+) differ')
counters=$(grep -E 'LATE_COUNT [0-9]+, DISCARD_COUNT' "$work/run.log" | tail -1)
late=$(echo "$counters" | sed -nE 's/.*LATE_COUNT ([0-9]+),.*/\1/p')
discard=$(echo "$counters" | sed -nE 's/.*DISCARD_COUNT ([0-9]+),.*/\1/p')
overflow=$(echo "$counters" | sed -nE 's/.*OVERFLOW_COUNT ([0-9/]+),.*/\1/p')
symbol_cycles=$(figure 'FIGURE symbol_cycles ([0-9]+)')
latency=$(figure 'FIGURE llr_latency_cycles ([0-9]+)')
ring_peak=$(figure 'FIGURE ring_slots_peak ([0-9]+)')
clocks=$(figure 'lane_clk ([0-9./]+) ns')
offsets=$(sed -n 12,15p "$cases/workload/meta.hex" | while read -r value; do echo $(( 16#$value )); done | paste -sd/)
stalls=$(grep -c 'action [0-9]*: code 2,' "$work/run.log")
echo
echo "Figures of the $mode run"
printf '  %-34s %s\n' "lane clock periods (ns)" "${clocks:-missing}"
printf '  %-34s %s\n' "lane start offsets (ps)" "$offsets"
printf '  %-34s %s\n' "decoder stalls (llr_ready low)" "$stalls"
printf '  %-34s %s\n' "symbols (LLR words expected)" "$expected"
printf '  %-34s %s\n' "LLR words taken" "${taken:-missing}"
printf '  %-34s %s\n' "LLR words compared" "${compared:-missing}"
printf '  %-34s %s\n' "mismatches" "${differ:-missing}"
printf '  %-34s %s\n' "overflow count, lanes 0/1/2/3" "${overflow:-missing}"
printf '  %-34s %s\n' "discarded words" "${discard:-missing}"
printf '  %-34s %s\n' "late events" "${late:-missing}"
for n in 0 1 2 3; do
    lane_peak[$n]=$(figure "FIGURE lane_buffer_peak$n ([0-9]+)")
    lane_seen[$n]=$(figure "FIGURE lane_full_count_peak$n ([0-9]+)")
    lane_rate[$n]=$(figure "lane $n sent [0-9]+ events in [0-9.]+ us, ([0-9.]+) M events/s")
    printf '  %-34s %s\n' "lane $n words held, peak (of $lane_capacity)" "${lane_peak[$n]:-missing}"
    lane_full[$n]=$(figure "FIGURE lane_full_edges$n ([0-9]+)")
    printf '  %-34s %s\n' "lane $n full-flag count, peak" "${lane_seen[$n]:-missing}"
    printf '  %-34s %s\n' "lane $n lane edges seen full" "${lane_full[$n]:-missing}"
    lane_demand[$n]=$(figure "FIGURE lane_demand_peak$n ([0-9]+)")
    printf '  %-34s %s\n' "lane $n demand peak (17 = dropped)" "${lane_demand[$n]:-missing}"
    printf '  %-34s %s\n' "lane $n M events/s" "${lane_rate[$n]:-missing}"
done
printf '  %-34s %s\n' "ring slots peak (of $ring_capacity)" "${ring_peak:-missing}"
grep -E '^ring slots in use' "$work/run.log" | sed 's/^/  /'
printf '  %-34s %s\n' "symbol_cycles" "${symbol_cycles:-missing}"
printf '  %-34s %s\n' "llr_latency_cycles" "${latency:-missing}"

# Judge the run
echo
echo "Checks"
[ "$run_status" -eq 0 ] && check ok "simulation ended normally" || check no "simulation ended with status $run_status"
[ "$(grep -E 'BENCH (PASS|FAIL)' "$work/run.log" | tail -1)" = "BENCH PASS" ] \
    && check ok "bench passed" || check no "bench did not pass"
[ "$stalls" -gt 0 ] && check ok "decoder back-pressure in the run" || check no "no decoder stall in the run"
[ "$expected" -ge "$minimum_symbols" ] && check ok "at least $minimum_symbols symbols" \
    || check no "$expected symbols, fewer than $minimum_symbols"
[ -n "$taken" ] && [ "$taken" -eq "$expected" ] && check ok "one LLR word per symbol" \
    || check no "LLR words taken ${taken:-missing}, expected $expected"
[ -n "$compared" ] && [ "$compared" -ge "$minimum_symbols" ] && check ok "at least $minimum_symbols LLR words compared" \
    || check no "LLR words compared ${compared:-missing}"
[ "${differ:-x}" = 0 ] && check ok "no LLR mismatch" || check no "LLR mismatches ${differ:-missing}"
[ "${overflow:-x}" = 0/0/0/0 ] && check ok "no lane buffer overflow" || check no "overflow counts ${overflow:-missing}"
[ "${discard:-x}" = 0 ] && [ "${late:-x}" = 0 ] && check ok "no discarded or late word" \
    || check no "discarded ${discard:-missing}, late ${late:-missing}"
for n in 0 1 2 3; do
    [ -n "${lane_peak[$n]}" ] && [ "${lane_peak[$n]}" -le "$lane_capacity" ] \
        && check ok "lane $n buffer held at most $lane_capacity words" \
        || check no "lane $n buffer held ${lane_peak[$n]:-missing} words"
    [ -n "${lane_demand[$n]}" ] && [ "${lane_demand[$n]}" -le "$lane_capacity" ] \
        && check ok "lane $n never offered a word to a full buffer" \
        || check no "lane $n demand peak ${lane_demand[$n]:-missing}"
    [ -n "${lane_seen[$n]}" ] && [ "${lane_seen[$n]}" -le "$lane_capacity" ] \
        && check ok "lane $n full-flag count read" || check no "lane $n full-flag count ${lane_seen[$n]:-missing}"
    [ -n "${lane_rate[$n]}" ] && python3 -c "import sys; sys.exit(${lane_rate[$n]} < $minimum_rate)" \
        && check ok "lane $n at $minimum_rate M events/s or more" || check no "lane $n rate ${lane_rate[$n]:-missing}"
done
[ -n "$ring_peak" ] && [ "$ring_peak" -lt "$ring_capacity" ] && check ok "ring never full" \
    || check no "ring peak ${ring_peak:-missing}"
finish $failed
