#!/usr/bin/env bash
# Timing models against flat timing at every corner
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:?usage: model_vs_flat.sh VIEWS_DIR WORK_DIR [MODEL_DIR]}
work=${2:?usage: model_vs_flat.sh VIEWS_DIR WORK_DIR [MODEL_DIR]}
models=${3:-$views}
corners="slow typ fast"
mkdir -p "$work"

# Check the inputs
for file in "$views/dmap.v" "$views/dmap_func.sdc" \
    $(for corner in $corners; do echo "$views/dmap_$corner.spef $models/dmap_$corner.lib"; done); do
    if [ ! -s "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done
macros=$(sed -n 's/^ *{\(RM_IHPSG13_[^ ]*\) .*/\1/p' flow/settings.tcl | sort -u | tr '\n' ' ')
if [ -z "$macros" ]; then
    echo "FAIL: no macro masters in flow/settings.tcl"
    exit 1
fi

# Measure the flat netlist, one corner a session, side by side
echo "Measuring the flat netlist at $corners"
for corner in $corners; do
    MODEL_CHECK_CORNER=$corner MODEL_CHECK_SIDE=flat MODEL_CHECK_WORK="$work" \
    MODEL_CHECK_LIB="$models/dmap_$corner.lib" MODEL_CHECK_MACROS="$macros" \
    MODEL_CHECK_NETLIST="$views/dmap.v" MODEL_CHECK_SDC="$views/dmap_func.sdc" \
    MODEL_CHECK_SPEF="$views/dmap_$corner.spef" \
        timeout 900 sta -no_init -exit scripts/model_vs_flat.tcl > "$work/flat_$corner.log" 2>&1 &
done
failed=0
for job in $(jobs -p); do
    wait "$job" || failed=1
done
for corner in $corners; do
    grep -E '^(Measured|Skipped|FAIL)' "$work/flat_$corner.log" | sed "s/^/$corner: /"
    if ! grep -q "^Wrote " "$work/flat_$corner.log"; then
        echo "FAIL: the flat measurement at $corner did not finish, see $work/flat_$corner.log"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "MODEL CHECK FAIL"
    exit 1
fi

# Compare each model with its corner
for corner in $corners; do
    MODEL_CHECK_CORNER=$corner MODEL_CHECK_SIDE=model MODEL_CHECK_WORK="$work" \
    MODEL_CHECK_LIB="$models/dmap_$corner.lib" \
        timeout 300 sta -no_init -exit scripts/model_vs_flat.tcl > "$work/model_$corner.log" 2>&1
    status=$?
    sed -n '/^Timing model /,$p' "$work/model_$corner.log"
    if [ $status -ne 0 ] || ! grep -q "^MODEL CHECK PASS $corner" "$work/model_$corner.log"; then
        grep '^FAIL' "$work/model_$corner.log" | head -3
        failed=1
    fi
    echo
done
if [ $failed -ne 0 ]; then
    echo "MODEL CHECK FAIL"
    exit 1
fi
echo "MODEL CHECK PASS: every arc at $corners"
