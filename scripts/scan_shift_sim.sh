#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the netlist and the flow's chain report (none to skip it)
netlist=${1:-build/dmap/final/6_final.v}
report=${2:-build/dmap/reports/scan_chains.rpt}
work=${SCAN_SIM_DIR:-build/scan_sim/$(basename "$netlist" .v)}
seed=${SCAN_SIM_SEED:-1}
limit=${SCAN_SIM_TIMEOUT:-900}
start=$SECONDS

finish() {
    echo "Runtime $((SECONDS - start)) s"
    if [ "$1" -eq 0 ]; then
        echo "SCAN SHIFT PASS, exit 0"
    else
        echo "SCAN SHIFT FAIL, exit $1"
    fi
    exit "$1"
}

# Check the inputs and tools
cells=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for tool in python3 iverilog vvp timeout; do
    if ! command -v $tool > /dev/null; then
        echo "ERROR $tool not found"
        finish 2
    fi
done
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    if [ ! -f "$file" ]; then
        echo "ERROR missing $file"
        finish 2
    fi
done
mkdir -p "$work"
echo "Netlist $netlist, work folder $work"

# Delay every flop output by 0.1 ns
# With the kit's zero-delay models, a flop on a deeper branch of the clock tree samples its scan
# input after the flop before it has already changed, and the chain loses bits.
awk '/^module /{flop = 0} /ihp_dff/{flop = 1} flop && /^\tbuf \(Q(_N)?, /{sub(/buf \(/, "buf #0.1 (")} {print}' \
    "$cells/sg13g2_stdcell.v" > "$work/cells.v"
delayed=$(grep -c 'buf #0.1 (' "$work/cells.v")
echo "Cell models: $delayed flop outputs delayed by 0.1 ns"
if [ "$delayed" -eq 0 ]; then
    echo "ERROR no flop output found in the cell models"
    finish 2
fi

# Trace the chains in the netlist
trace_report=()
if [ "$report" != none ]; then
    if [ -f "$report" ]; then
        trace_report=(--report "$report")
        echo "Chain report $report"
    else
        echo "No chain report at $report, lengths are taken from the netlist alone"
    fi
fi
chains=$(sed -n 's/^set scan_chains \([0-9]*\).*/\1/p' flow/settings.tcl)
macro_models=()
for model in "$srams"/RM_IHPSG13_*.v; do
    case $model in *behavioral*) continue ;; esac
    macro_models+=(--macro-library "$model")
done
python3 scripts/scan_chain_trace.py "$netlist" --library "$cells/sg13g2_stdcell.v" "${macro_models[@]}" \
    ${chains:+--chains "$chains"} "${trace_report[@]}" --table "$work/chains.txt" --stubs "$work/macros.v" \
    --order "$work/order.txt" --write-report "$work/traced_chains.rpt" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -gt 1 ] || [ ! -s "$work/chains.txt" ]; then
    echo "ERROR the chain tracer stopped"
    finish 2
fi

# Size the pattern beyond the longest chain
ports=$(wc -l < "$work/chains.txt")
longest=$(awk 'BEGIN {m = 0} $2 > m {m = $2} END {print m}' "$work/chains.txt")
bits=$(( (longest / 64 + 2) * 64 ))
echo "Testbench: $ports chains, pattern of $bits bits"

# Compile the netlist with the cell models and macro black boxes
echo "Compiling with Icarus"
compile_start=$SECONDS
if ! timeout "$limit" iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
        -P scan_shift_tb.CHAINS="$ports" -P scan_shift_tb.PATTERN_BITS="$bits" -P scan_shift_tb.SEED="$seed" \
        tb/scan_shift_tb.sv "$netlist" "$work/cells.v" "$cells/sg13g2_udp.v" "$work/macros.v" \
        > "$work/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$work/compile.log" | tail -20
    echo "ERROR compilation failed, see $work/compile.log"
    finish 2
fi
echo "Compiled in $((SECONDS - compile_start)) s"

# Shift the pattern through every chain
echo "Simulating"
simulate_start=$SECONDS
timeout "$limit" vvp -n "$work/scan_shift.vvp" +table="$work/chains.txt" | tee "$work/simulate.log"
simulate_status=${PIPESTATUS[0]}
echo "Simulated in $((SECONDS - simulate_start)) s"
if [ "$simulate_status" -ne 0 ]; then
    echo "ERROR the simulation ended with status $simulate_status"
    finish 2
fi

# Combine the trace and the simulation
failed=$( (grep -ho "FAIL chain [0-9]*" "$work/trace.log" "$work/simulate.log" || true) | awk '{print $3}' | sort -un | xargs)
[ -n "$failed" ] && echo "Failed chains: $failed"
if [ "$trace_status" -ne 0 ] || ! grep -q "^RESULT PASS" "$work/simulate.log"; then
    finish 1
fi
finish 0
