#!/usr/bin/env bash
# ============================================================================
# run_check.sh: one check under a time limit, with its verdict
# ============================================================================

# A check passes only if its command exits 0, prints a PASS line of its
# own and no FAIL line. A crash, a time-out or a silent exit is a failure.

set -uo pipefail

name=$1
seconds=$2
shift 2

log=$(mktemp)
trap 'rm -f "$log"' EXIT

timeout --kill-after=10 "$seconds" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    echo "FAIL  $name  timed out after $seconds s"
    exit 1
elif [ "$status" -ne 0 ]; then
    echo "FAIL  $name  exit code $status"
    exit 1
elif grep -q '^FAIL' "$log"; then
    echo "FAIL  $name  a FAIL line with exit code 0"
    exit 1
elif ! grep -q "^PASS  $name" "$log"; then
    echo "FAIL  $name  no verdict printed"
    exit 1
fi
