#!/usr/bin/env bash
# Four-state simulation self-test

set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/cov/four_state_selftest

verdict() {
  echo "four-state self-test: $1"
  echo "FOUR-STATE SELFTEST $2"
  [ "$2" = PASS ]
  exit
}

# Copy the RTL
rm -rf "$work"
mkdir -p "$work/src" || verdict "cannot create $work" FAIL
cp "$repo/design.json" "$work/src/" || verdict "cannot copy design.json" FAIL
cp -r "$repo/rtl" "$work/src/" || verdict "cannot copy rtl/" FAIL

# Remove the reset of the acknowledge flop
# The first assignment of ack_q in reg_port is its reset. Without it reg_ack
# is unknown once the core has left reset, so the simulation must fail.
sed -i '0,/^ *ack_q <= 1.b0;$/{//d}' "$work/src/rtl/reg_port.sv"
if diff -q "$repo/rtl/reg_port.sv" "$work/src/rtl/reg_port.sv" > /dev/null; then
  verdict "the edit did not change rtl/reg_port.sv" FAIL
fi
echo "four-state self-test: reset of ack_q removed in the copy"
diff "$repo/rtl/reg_port.sv" "$work/src/rtl/reg_port.sv"

# Run the simulation on the copy
"$repo/scripts/four_state_sim.sh" --root "$work/src" --out "$work/sim" | tee "$work/four_state.log"
status=${PIPESTATUS[0]}

# Pass only on the bench's own failure with an unknown reg_ack
[ $status -ne 0 ] || verdict "the simulation passed on the copy" FAIL
grep -q '^FOUR-STATE FAIL$' "$work/sim/sim.log" \
  || verdict "the simulation did not run to its own verdict" FAIL
grep -q 'four-state: reg_ack is [xz]' "$work/sim/sim.log" \
  || verdict "the simulation failed without reporting an unknown reg_ack" FAIL
verdict "the simulation reports FAIL on the copy with the unknown reg_ack" PASS
