#!/usr/bin/env bash
# Layout check at both corners
set -uo pipefail
cd "$(dirname "$0")/.."

check=$1
label=$(echo "$check" | tr '_a-z' ' A-Z')
logs=${LAYOUT_CHECK_LOGS:-build/layout_checks}
limit=${LAYOUT_CHECK_TIMEOUT:-3600}
mkdir -p "$logs"
failed=0

# Run one OpenROAD session a corner
for corner in slow fast; do
    log="$logs/${check}_$corner.log"
    echo "== $check at the $corner corner, log $log"
    LAYOUT_CORNER=$corner timeout "$limit" openroad -no_init -threads 2 -exit "scripts/$check.tcl" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    # A session that ends without its verdict line counts as failed, whatever its status.
    if [ "$status" -eq 124 ]; then
        echo "FAIL  $check at the $corner corner timed out after $limit s"
        failed=1
    elif [ "$status" -ne 0 ] || ! grep -q "^$label PASS at the $corner corner$" "$log"; then
        echo "FAIL  $check at the $corner corner ended with status $status and no PASS line"
        failed=1
    fi
done

# Give the verdict of both corners
if [ "$failed" -ne 0 ]; then
    echo "$label FAIL"
    exit 1
fi
echo "$label PASS"
