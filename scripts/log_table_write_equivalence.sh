#!/usr/bin/env bash
# Log table write equivalence proof
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/log_table_write_equivalence
forced=1
while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --selftest) forced=0; shift ;;
        *) echo "unknown argument $1"; exit 2 ;;
    esac
done
mkdir -p "$out"
log=$out/proof.log
echo "== log table write equivalence, read enable forced to $forced, in $out"

# Make both versions of the wrapper and the update engine
# The mutant holds A_REN of the log table at 1 ('~write' stuck at 1), so a write also passes
# the written entry to the read data. The weight lookup and the register read-back take the
# read data only two cycles after a read that both versions make. --selftest holds A_REN at 0
# instead, which loses every read, so the proof must fail.
for version in original mutant; do
    python3 - "$version" "$forced" "$out" <<'EOF'
import re
import sys

version, forced, out = sys.argv[1:]

text = open("rtl/sram_1p_256x16.sv").read()
text, heads = re.subn(r"^module sram_1p_256x16 \(\n(\s*)",
                      r"module sram_1p_256x16_%s (\n\1input  logic [15:0]  proof_entry,\n\1" % version,
                      text, count=1, flags=re.M)
text, macros = re.subn(r"RM_IHPSG13_1P_256x16_c2_bm_bist u_sram \(\n(\s*)",
                       r"log_macro_proof u_sram (\n\1.PROOF_ENTRY (proof_entry),\n\1", text)
enables = 1
if version == "mutant":
    text, enables = re.subn(r"\.A_REN(\s*)\(~write\)", r".A_REN\1(1'b%s)" % forced, text)
if (heads, macros, enables) != (1, 1, 1):
    sys.exit("FAIL: found %d port lists, %d macros and %d read enables in the wrapper, expected 1 each"
             % (heads, macros, enables))
open("%s/sram_%s.sv" % (out, version), "w").write(text)

text = open("rtl/flux_update.sv").read()
text, heads = re.subn(r"^module flux_update \(\n(\s*)",
                      r"module flux_update_%s (\n\1input  logic [15:0] proof_entry,\n\1" % version,
                      text, count=1, flags=re.M)
text, tables = re.subn(r"sram_1p_256x16 u_log_table \(\n(\s*)",
                       r"sram_1p_256x16_%s u_log_table (\n\1.proof_entry (proof_entry),\n\1" % version, text)
if (heads, tables) != (1, 1):
    sys.exit("FAIL: found %d port lists and %d log tables in the update engine, expected 1 each" % (heads, tables))
open("%s/flux_%s.sv" % (out, version), "w").write(text)
EOF
done
changes=$(diff rtl/sram_1p_256x16.sv "$out/sram_mutant.sv" || true)
if ! grep -q "^> *\.A_REN *(1'b$forced)" <<< "$changes"; then
    echo "FAIL: the mutant copy does not hold A_REN at $forced"
    exit 1
fi

# Derive the mutant's environment and pair both
sed -n '/^module log_env_original/,/^endmodule/p' scripts/log_table_write_equivalence.sv \
    | sed -e 's/log_env_original/log_env_mutant/' -e 's/flux_update_original/flux_update_mutant/' > "$out/env_mutant.sv"
printf '%s\n' 'module log_env_pair;' '    log_env_original original ();' '    log_env_mutant mutant ();' 'endmodule' \
    > "$out/pair.sv"

# Leave the read data path of the log table unmatched
# Every other signal, tbl_rdata's reader table_data_q among them, is matched and must be proven.
unmatched=(flux.u_log_table.u_sram.A_REN flux.u_log_table.u_sram.A_DOUT flux.u_log_table.u_sram.dout_q
           flux.u_log_table.rdata flux.log_rdata flux.log_data_q flux.tbl_rdata
           tbl_rdata regs.tbl_rdata regs.table_rdata)
printf '%s\n' "${unmatched[@]}" > "$out/unmatched.txt"

read_design="read_slang $out/sram_original.sv $out/sram_mutant.sv $out/flux_original.sv $out/flux_mutant.sv \
    rtl/control_regs.sv scripts/log_table_write_equivalence.sv $out/env_mutant.sv \
    --top log_env_original --top log_env_mutant
read_verilog -sv $out/pair.sv
hierarchy -check -top log_env_pair
proc
memory_map
opt -fast
async2sync
opt_clean"

# Check that every unmatched name exists in both versions
echo "-- names: ${#unmatched[@]} unmatched signals present in both versions"
selects=""
for name in "${unmatched[@]}"; do
    selects+="select -assert-count 1 log_env_original/w:$name
select -assert-count 1 log_env_mutant/w:$name
"
done
if ! yosys -q -l "$out/names.log" -p "$read_design
$selects" > /dev/null 2>&1; then
    echo "FAIL: an unmatched signal is missing or the design did not read (see $out/names.log)"
    exit 1
fi

# Prove the versions equal
# Twelve cycles cover a table select write followed by a log table read through the register port.
source scripts/equivalence_steps.sh
prove_equivalence log_env_original log_env_mutant 12 || exit 1
echo "PASS: the versions give equal outputs, and differ only in the log table's read data"
