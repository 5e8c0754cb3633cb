# Equivalence proof steps shared by the mutant proofs
#
# Sourced by a proof script that has set read_design (the Yosys commands that
# read both versions), out (its output folder) and log (the induction log).

# Prove two versions equal: the first cycles from zeros, then induction
prove_equivalence() {
    local original=$1 mutant=$2 cycles=$3
    local start

    echo "-- base: every matched signal equal for $cycles cycles from a start of zeros"
    start=$SECONDS
    if ! yosys -q -l "$out/base.log" -p "$read_design
equiv_make -make_assert -blacklist $out/unmatched.txt $original $mutant equiv
hierarchy -top equiv
clean
sat -verify -prove-asserts -seq $cycles -set-init-zero equiv" > /dev/null 2>&1; then
        if grep -q 'model found: FAIL' "$out/base.log"; then
            echo "FAIL: the versions differ within $cycles cycles of a start of zeros (see $out/base.log)"
        else
            echo "FAIL: the base check did not complete (see $out/base.log)"
        fi
        return 1
    fi
    echo "   passed in $((SECONDS - start)) s"

    echo "-- induction: 6 equal cycles give an equal next cycle"
    start=$SECONDS
    if ! yosys -q -l "$log" -p "$read_design
equiv_make -blacklist $out/unmatched.txt $original $mutant equiv
hierarchy -top equiv
clean
equiv_simple -seq 5
equiv_induct -seq 6
equiv_status -assert" > /dev/null 2>&1; then
        if grep -q 'unproven \$equiv cells in' "$log"; then
            echo "FAIL: $(grep -o 'Found [0-9]* unproven .*' "$log" | tail -1) (see $log)"
        else
            echo "FAIL: the induction did not complete (see $log)"
        fi
        return 1
    fi
    grep -o 'Of those cells [0-9]* are proven and 0 are unproven' "$log" | tail -1
    echo "   passed in $((SECONDS - start)) s"
}
