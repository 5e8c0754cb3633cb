#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
out=$repo/build/cov/four_state

while [ $# -gt 0 ]; do
  case "$1" in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--root DIR_WITH_DESIGN_JSON] [--out BUILD_DIR]"; echo "FOUR-STATE FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "four-state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

# Check the tools and inputs
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$root/design.json" ] || fail "$root/design.json is missing"
[ -f "$repo/tb/four_state_tb.sv" ] || fail "tb/four_state_tb.sv is missing"
mkdir -p "$out" || fail "cannot create $out"

# Read the design description
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$root/design.json") \
  || fail "cannot read design.json"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$root/design.json")
sources=()
for file in $files; do
  [ -f "$root/$file" ] || fail "$file is missing under $root"
  sources+=("$root/$file")
done
echo "four-state: $top from ${#sources[@]} RTL files under $root"

# Write the Yosys script
# Icarus cannot elaborate the RTL as written (arrays indexed by loop variables
# in combinational blocks), so Yosys reads it with read_slang and writes it
# back after proc alone. Nothing is optimized, so every flop and memory still
# starts at X in Icarus.
script=$out/read_rtl.ys
{
  echo "read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for macro in $macros; do
    echo "read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
  done
  echo "read_slang --top $top ${sources[*]}"
  echo "proc"
  echo "bwmuxmap"
  echo "opt_clean"
  echo "write_verilog -noattr $out/${top}_rtl.v"
} > "$script"

# Convert the RTL
echo "four-state: reading the RTL with Yosys (read_slang, proc)"
yosys -q -l "$out/yosys.log" "$script" > /dev/null 2>&1 || fail "Yosys failed, see $out/yosys.log"
scan_width=$(sed -n 's/^ *output \[\([0-9]*\):0\] scan_out;/\1/p' "$out/${top}_rtl.v")
[ -n "$scan_width" ] || fail "no scan_out port in the converted RTL"
scan_width=$((scan_width + 1))

# Collect the kit models
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for macro in $macros; do
  [ -f "$kit/sg13g2_sram/verilog/$macro.v" ] || fail "no kit model for $macro"
  models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# Build with Icarus
# -gspecify is needed because the kit cells take their inputs through the
# delayed nets of $setuphold, which Icarus then copies from the pins.
echo "four-state: building with Icarus (scan width $scan_width)"
iverilog -g2012 -gspecify -DFUNCTIONAL -s four_state_tb \
  -Pfour_state_tb.SCAN_WIDTH="$scan_width" -o "$out/four_state.vvp" \
  "$repo/tb/four_state_tb.sv" "${models[@]}" "$out/${top}_rtl.v" > "$out/iverilog.log" 2>&1 \
  || fail "Icarus failed, see $out/iverilog.log"

# Run the simulation
echo "four-state: simulating"
timeout 110 vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/sim.log" | grep --line-buffered 'four-state'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "the simulation timed out after 110 s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$out/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $out/sim.log"
echo "$verdict"
[ "$verdict" = "FOUR-STATE PASS" ]
