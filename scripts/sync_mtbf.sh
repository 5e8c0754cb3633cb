#!/usr/bin/env bash
# Synchronizer metastability at the slow corner
set -euo pipefail
cd "$(dirname "$0")/.."

work=${MTBF_DIR:-build/sync_mtbf}
mkdir -p "$work"
for tool in ngspice python3; do
    command -v $tool > /dev/null || { echo "ERROR $tool not found"; exit 2; }
done
[ -f "${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.tech/ngspice/.spiceinit" ] || { echo "ERROR no ngspice set-up in PDK_ROOT"; exit 2; }
cp "$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice/.spiceinit" "$work/"

# Write and run one deck for each data edge, side by side
for edge in rise fall; do
    python3 scripts/sync_mtbf_deck.py --corner slow --edge $edge --output "$work/slow_$edge.cir"
done
echo "Running ngspice on both decks in $work (about 8 minutes)"
(cd "$work" && export PDK=ihp-sg13g2 OMP_NUM_THREADS=1 && \
    { ngspice -b slow_rise.cir > slow_rise.log 2>&1 & ngspice -b slow_fall.cir > slow_fall.log 2>&1 & wait; })

# Fit the resolution time constant and window, then tabulate
python3 scripts/sync_mtbf_fit.py "$work/slow_rise.log" "$work/slow_fall.log"
python3 scripts/sync_mtbf_table.py
