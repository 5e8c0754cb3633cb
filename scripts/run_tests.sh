#!/usr/bin/env bash
# Ledsham-DMAP test suite
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}
mkdir -p "$build/tests"
passed=0
failed=0
failures=""

# Run one step, keep its log, count the result
step() {
    local name=$1
    shift
    local log="$build/tests/$name.log"
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -20 "$log" | sed 's/^/   | /'
    fi
}

# Check that a sign-off run ended without FAIL or ERROR
signoff_step() {
    local log=$1
    shift
    signoff run "$@" | tee "$log.verdict"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log.verdict"
}

step model python3 model/test_model.py
step cases bash -c "python3 model/gen_cases.py --p 4 --out $build/tests/cases > /dev/null && diff -r -q tests/cases $build/tests/cases --exclude README.rst"
step function signoff_step "$build/tests/function" signoff/dmap.toml --only lock,design,bench,coverage,mutants -j "${NUM_CORES:-8}" --out "$build/signoff/ci_function"
step four_state bash scripts/four_state_sim.sh --out "$build/tests/four_state"
step four_state_selftest bash scripts/four_state_selftest.sh
step merge_proofs make merge-proofs
step merge_proofs_selftest make merge-proofs-selftest
step reg_port_reset make reg-port-reset
step reg_port_reset_selftest make reg-port-reset-selftest
step antenna_strict_selftest make antenna-strict-selftest
step flow make ci-flow
step early signoff_step "$build/tests/early" signoff/dmap.toml --early "$build/dmap/5_global_place.odb" -j "${NUM_CORES:-8}" --out "$build/signoff/ci_early"

echo
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
