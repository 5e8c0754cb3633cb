#!/usr/bin/env bash
# Long workload check on spoiled inputs
set -uo pipefail
cd "$(dirname "$0")/.."

work=${WORKLOAD_DIR:-build/workload_long}/selftest
symbols=2002
p=$(sed -n 7p tests/cases/workload/meta.hex | sed 's/^0*//')
failed=0
mkdir -p "$work"

# Expect the check to fail, for the given reason
expect_failure() {
    local name=$1
    local reason=$2
    shift 2
    echo "== $name"
    env "$@" WORKLOAD_DIR="$work/$name" WORKLOAD_MIN_SYMBOLS=2000 bash scripts/workload_long.sh rtl \
        > "$work/$name.log" 2>&1
    local status=$?
    grep -E '^  FAIL|^WORKLOAD LONG' "$work/$name.log" | sed 's/^/   | /'
    if [ "$status" -ne 1 ]; then
        echo "   the check ended with status $status, expected 1 (a failed check)"
        failed=1
    elif ! grep -Eq "^  FAIL  $reason" "$work/$name.log"; then
        echo "   the check failed, but not with '$reason'"
        failed=1
    else
        echo "   failed as expected"
    fi
}

# Generate a short case
echo "Generating $symbols symbols at P = $p"
if ! python3 model/gen_cases.py --p "$p" --long "$symbols" --out "$work/good" > "$work/generate.log"; then
    echo "ERROR the case generator failed"
    exit 2
fi

# Flip one bit of one expected LLR word
rm -rf "$work/bad_llr"
cp -r "$work/good" "$work/bad_llr"
line=1001
word=$(sed -n "${line}p" "$work/good/workload/expect.hex")
printf -v spoiled '%016x' $(( 16#$word ^ 16#100 ))
sed -i "${line}s/.*/$spoiled/" "$work/bad_llr/workload/expect.hex"
echo "expect.hex line $line: $word becomes $spoiled"
expect_failure bad_llr "LLR mismatches 1$" WORKLOAD_CASES="$work/bad_llr"

# Stop the decoder, so that the lane buffers overflow
expect_failure overflow "overflow counts" WORKLOAD_CASES="$work/good" WORKLOAD_PLUSARGS=+ready_percent=0

echo
if [ "$failed" -eq 0 ]; then
    echo "WORKLOAD LONG SELFTEST PASS: the check fails on both spoiled inputs"
else
    echo "WORKLOAD LONG SELFTEST FAIL"
fi
exit $failed
