#!/usr/bin/env bash
# Scan shift self-test
set -uo pipefail
cd "$(dirname "$0")/.."

# Take the netlist, the chain to break and the chain report
netlist=${1:-build/dmap/final/6_final.v}
broken_chain=${2:-7}
report=${3:-build/dmap/reports/scan_chains.rpt}
work=build/scan_sim/selftest
name=$(basename "$netlist" .v)
mkdir -p "$work"

fail() {
    echo "$1"
    echo "SELF-TEST FAIL"
    exit 1
}

# Shift the intact netlist first
echo "== Intact netlist $netlist"
SCAN_SIM_DIR=$work/intact bash scripts/scan_shift_sim.sh "$netlist" "$report" > "$work/intact.log" 2>&1
intact_status=$?
tail -1 "$work/intact.log"
[ "$intact_status" -eq 0 ] || fail "The intact netlist does not pass, see $work/intact.log"

# Feed the middle flop of one chain from the middle of the next chain
chains=$(wc -l < "$work/intact/chains.txt")
[ "$broken_chain" -lt "$chains" ] || fail "Chain $broken_chain does not exist"
donor_chain=$(( (broken_chain + 1) % chains ))
victim=$(awk -v c="$broken_chain" '$1 == c' "$work/intact/order.txt" | awk '{f[NR] = $3} END {print f[int(NR / 2)]}')
donor=$(awk -v c="$donor_chain" '$1 == c' "$work/intact/order.txt" | awk '{f[NR] = $3} END {print f[int(NR / 2)]}')
[ -n "$victim" ] && [ -n "$donor" ] || fail "No flops found on chains $broken_chain and $donor_chain"
echo "== Breaking chain $broken_chain: SCD of $victim now comes from Q of $donor (chain $donor_chain)"
python3 - "$netlist" "$work/${name}_broken.v" "$victim" "$donor" <<'EOF' || fail "The netlist edit failed"
import re
import sys

source, target, victim, donor = sys.argv[1:]
text = open(source).read()


# Find an instance statement by name, written escaped or plain
def statement(name):
    for written in ("\\" + name + " ", " " + name + " "):
        start = text.find(written)
        if start >= 0:
            return start, text.index(";", start)
    sys.exit(f"instance {name} not found")


start, end = statement(donor)
q_net = re.search(r"\.Q\(([^()]*)\)", text[start:end]).group(1)
start, end = statement(victim)
body, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({q_net})", text[start:end])
if count != 1:
    sys.exit(f"{victim} has {count} SCD connections")
open(target, "w").write(text[:start] + body + text[end:])
print(f"Connected {victim}/SCD to {q_net.strip()}")
EOF

# Shift the broken copy against the intact chain lengths
echo "== Broken netlist $work/${name}_broken.v"
SCAN_SIM_DIR=$work/broken bash scripts/scan_shift_sim.sh "$work/${name}_broken.v" "$work/intact/traced_chains.rpt" \
    > "$work/broken.log" 2>&1
broken_status=$?
grep -E "^ *$broken_chain  .*FAIL$|^ *FAIL chain|^Failed chains|^SCAN SHIFT" "$work/broken.log"

# Pass only on a failure of exactly that chain, seen by the simulation itself
[ "$broken_status" -eq 1 ] || fail "The broken netlist ended with status $broken_status"
grep -q "^SCAN SHIFT FAIL" "$work/broken.log" || fail "No SCAN SHIFT FAIL on the broken netlist"
failed=$(sed -n 's/^Failed chains: //p' "$work/broken.log" | xargs)
[ "$failed" = "$broken_chain" ] || fail "Failed chains are '$failed', expected only $broken_chain"
mismatches=$(awk -v c="$broken_chain" '$1 == c && $NF == "FAIL" {print $5 + $6}' "$work/broken.log")
[ "${mismatches:-0}" -gt 0 ] || fail "The simulation compared no wrong bit on chain $broken_chain"
echo "SELF-TEST PASS: chain $broken_chain broken and reported, $mismatches wrong bits"
