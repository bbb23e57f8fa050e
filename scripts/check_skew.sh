#!/usr/bin/env bash
# ============================================================================
# check_skew.sh: core clock arrival spread at every corner
# ============================================================================

set -uo pipefail

database=$1
limit=$2
shift 2
scripts=$(cd "$(dirname "$0")" && pwd)

# OpenSTA gives a pin's arrival as the worst over all loaded corners, so
# each corner gets its own session
failed=0
for corner in "$@"; do
    env SKEW_DB="$database" SKEW_CORNER="$corner" SKEW_LIMIT="$limit" \
        openroad -no_init -threads 2 -exit "$scripts/check_skew.tcl" 2>&1 \
        | grep -E '^(  |PASS|FAIL|\[ERROR|Error)'
    if [ "${PIPESTATUS[0]}" -ne 0 ]; then
        failed=1
    fi
done
exit $failed
