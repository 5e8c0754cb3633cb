#!/usr/bin/env bash
# Strict antenna check of the streamed layout, with the metal and gates inside the macros
#
# The sign-off command's antenna check runs check_antennas, which sees of a macro only what its
# abstract states, and the kit's antenna deck counts a protection diode or driver once it is on the
# net by any metal. This check runs a copy of the kit's deck, made at run time in the output
# folder, in which a diode or driver protects a gate only from the metal level that joins it to the
# gate, and every gate is judged against the rule without a diode (the kit's rule Ant.b, a ratio of
# 200 for the cumulative metal area over the gate area; Ant.d for vias). A gate whose only markers
# are of Ant.b, at ratios up to 220, stands and is listed as over the limit; every other marker
# fails.
#
# antenna_strict.sh GDS OUT_DIR [TOP]
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:?GDS}
out=${2:?output folder}
top=${3:-dmap}
threads=${ANTENNA_THREADS:-2}
check="ANTENNA STRICT"

fail() {
    echo "FAIL  $*"
    echo "$check FAIL"
    exit 1
}

[ -f "$gds" ] || fail "no layout $gds"
command -v klayout > /dev/null || fail "klayout is not on PATH"
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
rm -rf "$out"
mkdir -p "$out"
# Absolute paths, since the deck opens its report relative to the layout's folder
gds=$(realpath "$gds")
out=$(realpath "$out")

# Make the strict copy of the deck
# 1. no gate counts as having a protection diode, so that the rule without a diode holds everywhere;
# 2. at each metal and via level, the diodes on the net so far are measured as well;
# 3. a level adds nothing to a gate's ratio once a diode of more than 0.16 um2 is on its net.
# The layer definitions stay in the kit's folder. Each edit must have taken, or the check fails.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    [ "$(grep -cF -- "$edit" "$out/strict.drc")" -eq 1 ] || fail "the deck copy lacks the edit: $edit"
done

# Run it
start=$SECONDS
echo "Running the strict antenna deck on $gds ($top), $threads threads"
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
        -rd threads="$threads" > "$out/klayout.log" 2>&1; then
    tail -5 "$out/klayout.log"
    fail "klayout stopped, see $out/klayout.log"
fi
echo "Deck took $((SECONDS - start)) s"

# Read the report
python3 - "$out/antenna.lyrdb" <<'EOF' || exit 1
import re
import sys
import xml.etree.ElementTree as ET

check = "ANTENNA STRICT"
path = sys.argv[1]
STAND_RATIO = 220.0
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL  report {path} can't be read: {error}")
    print(f"{check} FAIL")
    sys.exit(1)

categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
needed = [f"Ant.b_{m}" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
needed += [f"Ant.d_{v}" for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
missing = [name for name in needed if name not in categories]
if missing:
    print(f"FAIL  report lacks the rules {', '.join(missing)}: the deck did not run to its end")
    print(f"{check} FAIL")
    sys.exit(1)

# The ratio that each rule judges
levels = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
          "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
          "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
          "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
          "Ant.d_TopVia2": "sum_v1_tv2"}

# Each marker is a gate; a gate over the limit at one level is over it at the levels above too
items = root.find("items")
gates = {}
counts = {}
for item in (items if items is not None else []):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    box = None
    values = {}
    for value in (v.text or "" for v in item.iter("value")):
        if value.startswith("polygon") and box is None:
            coordinates = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
            xs, ys = coordinates[0::2], coordinates[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            values[match.group(1)] = float(match.group(2))
    if box is None:
        print(f"FAIL  a marker of {category} has no polygon: the report can't be read")
        print(f"{check} FAIL")
        sys.exit(1)
    ratio = values.get(levels.get(category, ""))
    gates.setdefault(box, []).append((category, ratio))

print(f"Rules read: {len(categories)}; markers: {sum(counts.values())}; gates over a limit: {len(gates)}")
for category in sorted(counts):
    print(f"  {category}: {counts[category]}")
# A gate whose only markers are of the metal rule Ant.b, each at most STAND_RATIO, stands and is
# listed as over the limit; any other marker fails
order = list(levels)
failed = 0
standing = 0
for box, found in sorted(gates.items()):
    found.sort(key=lambda entry: order.index(entry[0]) if entry[0] in order else len(order))
    listed = "; ".join(f"{category} {ratio:.1f}" if ratio is not None else category for category, ratio in found)
    where = f"gate at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}): {listed}"
    if all(category.startswith("Ant.b_") and ratio is not None and ratio <= STAND_RATIO for category, ratio in found):
        standing += 1
        print(f"OVER  {where} (over the limit, at most {STAND_RATIO:.0f}: stands)")
    else:
        failed += 1
        print(f"FAIL  {where}")
if failed:
    print(f"{check} FAIL: {failed} gates over a limit beyond what may stand, {standing} standing")
    sys.exit(1)
print(f"{check} PASS: {standing} gates over the limit of 200 stand, at most {STAND_RATIO:.0f}")
EOF
