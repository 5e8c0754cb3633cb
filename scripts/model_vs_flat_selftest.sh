#!/usr/bin/env bash
# Model check on a spoiled timing model
set -uo pipefail
cd "$(dirname "$0")/.."

views=${1:?usage: model_vs_flat_selftest.sh VIEWS_DIR WORK_DIR}
work=${2:?usage: model_vs_flat_selftest.sh VIEWS_DIR WORK_DIR}
corner=fast
spoiled_dir="$work/spoiled"
mkdir -p "$spoiled_dir"

# Scale the clock-to-output table of llr_data[0] down by a tenth
echo "Spoiling llr_data[0] in a copy of dmap_$corner.lib"
python3 - "$views/dmap_$corner.lib" "$spoiled_dir/dmap_$corner.lib" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("llr_data[0]")')
match = re.compile(r'(cell_rise\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)').search(text, start)
if match is None:
    sys.exit("no cell_rise table under llr_data[0]")
values = ",".join("%.5f" % (0.9 * float(value)) for value in match.group(2).split(","))
open(sys.argv[2], "w").write(text[:match.start(2)] + values + text[match.end(2):])
EOF
[ $? -eq 0 ] || { echo "FAIL: could not spoil the model"; exit 1; }

# Measure the flat netlist once
macros=$(sed -n 's/^ *{\(RM_IHPSG13_[^ ]*\) .*/\1/p' flow/settings.tcl | sort -u | tr '\n' ' ')
echo "Measuring the flat netlist at $corner"
MODEL_CHECK_CORNER=$corner MODEL_CHECK_SIDE=flat MODEL_CHECK_WORK="$work" \
MODEL_CHECK_LIB="$views/dmap_$corner.lib" MODEL_CHECK_MACROS="$macros" \
MODEL_CHECK_NETLIST="$views/dmap.v" MODEL_CHECK_SDC="$views/dmap_func.sdc" \
MODEL_CHECK_SPEF="$views/dmap_$corner.spef" \
    timeout 900 sta -no_init -exit scripts/model_vs_flat.tcl > "$work/flat_$corner.log" 2>&1
if ! grep -q "^Wrote " "$work/flat_$corner.log"; then
    echo "FAIL: the flat measurement did not finish, see $work/flat_$corner.log"
    exit 1
fi

# Compare the spoiled and the good model
compare() {
    MODEL_CHECK_CORNER=$corner MODEL_CHECK_SIDE=model MODEL_CHECK_WORK="$work" MODEL_CHECK_LIB="$1" \
        timeout 300 sta -no_init -exit scripts/model_vs_flat.tcl > "$2" 2>&1
}
failed=0
if compare "$spoiled_dir/dmap_$corner.lib" "$work/model_spoiled.log"; then
    echo "FAIL: the check passed the spoiled model"
    failed=1
elif ! grep -q '^FAIL: llr_data\[0\] clock core_clk rise rise max optimistic' "$work/model_spoiled.log"; then
    echo "FAIL: the check failed the spoiled model without naming llr_data[0], see $work/model_spoiled.log"
    failed=1
else
    echo "The check fails the spoiled model:"
    grep '^FAIL: llr_data\[0\]' "$work/model_spoiled.log"
fi
if compare "$views/dmap_$corner.lib" "$work/model_good.log" && grep -q "^MODEL CHECK PASS $corner" "$work/model_good.log"; then
    echo "The check passes the good model"
else
    echo "FAIL: the check fails the good model, see $work/model_good.log"
    grep '^FAIL' "$work/model_good.log" | head -5
    failed=1
fi
[ $failed -eq 0 ] && echo "MODEL CHECK SELFTEST PASS" || echo "MODEL CHECK SELFTEST FAIL"
exit $failed
