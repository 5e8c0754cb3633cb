#!/usr/bin/env bash
# Scorer read-out equivalence proof
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/scorer_read_equivalence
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
echo "== scorer read-out equivalence, word-0 read forced to $forced, in $out"

# Force the word-0 read of ring bank A on in every pop cycle ('cq_mask[0] && !ring_slot_q[0]' stuck at 1).
# The extra read only changes the bank's read data, and the scorer uses those only after a read that both
# versions make. --selftest forces the read off instead, which loses data, so the proof must fail.
sed -e 's/^module symbol_scorer #(/module symbol_scorer_mutant #(/' \
    -e "s/ring_a_read_q <= cq_mask\[0\] \&\& !ring_slot_q\[0\];/ring_a_read_q <= 1'b$forced;/" \
    rtl/symbol_scorer.sv > "$out/mutant.sv"
changed=$(diff rtl/symbol_scorer.sv "$out/mutant.sv" | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
    echo "FAIL: expected 2 changed lines in the copy, found $changed"
    exit 1
fi

# Prepare both versions for the proof
# The SAT model steps every flop on one clock, so each clock gate becomes the
# enable of the flops behind it, which is what the latch-based gate does with
# a settled enable. The codebook macros become read-data inputs.
for version in original mutant; do
    source=rtl/symbol_scorer.sv
    [ $version = mutant ] && source=$out/mutant.sv
    python3 - "$source" "$out/${version}_proof.sv" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
gate = re.compile(r"clock_gate \w+ \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*\.test_mode\s*\(test_mode\),\s*"
                  r"\.gclk\s*\((\w+)\)\s*\);\s*always_ff @\(posedge \2\) begin", re.S)
text, gates = gate.subn(lambda m: "always_ff @(posedge clk) if ((%s) || test_mode) begin" % m.group(1), text)
macro = re.compile(r"sram_1p_64x64 u_codebook(\d) \(.*?\.rdata\s*\(codebook_rdata\[\1\]\)\s*\);", re.S)
text, macros = macro.subn(lambda m: "assign codebook_rdata[%s] = proof_codebook_rdata%s;" % (m.group(1), m.group(1)), text)
text, heads = re.subn(r"\) \(\n(\s*)input  logic         clk,",
                      r") (\n\1input  logic [63:0]  proof_codebook_rdata0,\n\1input  logic [63:0]  proof_codebook_rdata1,"
                      r"\n\1input  logic         clk,", text, count=1)
if (gates, macros, heads) != (4, 2, 1):
    sys.exit("FAIL: found %d clock gates, %d codebook macros and %d port lists, expected 4, 2 and 1" % (gates, macros, heads))
open(sys.argv[2], "w").write(text)
EOF
done

# Leave the changed read and the data it can reach unmatched
printf '%s\n' ring_a_read ring_a_dout scorer.ring_a_read scorer.ring_a_read_q scorer.ring_a_rdata \
    scorer.capture_a_q scorer.ring_word scorer.guard_pair_q > "$out/unmatched.txt"

read_design="read_slang $out/original_proof.sv $out/mutant_proof.sv --top symbol_scorer --top symbol_scorer_mutant
read_verilog -sv scripts/scorer_read_equivalence.sv
hierarchy -check -top ring_env_pair
proc
flatten ring_env_original ring_env_mutant
memory_map
opt -fast
async2sync
opt_clean"

# Prove the versions equal
source scripts/equivalence_steps.sh
prove_equivalence ring_env_original ring_env_mutant 8 || exit 1
echo "PASS: the versions give equal outputs apart from ring_a_read"
