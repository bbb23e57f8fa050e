#!/usr/bin/env bash
# ============================================================================
# check.sh: check-topmetal2 on drawn cases and on a missing file
# ============================================================================

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

if ! klayout -b -r "$here/cases.py" -rd output="$work/cases" > "$work/cases.log" 2>&1; then
    cat "$work/cases.log"
    echo "FAIL  check-topmetal2-cases  the cases were not drawn"
    exit 1
fi

expect() {
    local name=$1 gds=$2 want=$3 got
    "$root/scripts/run_check.sh" check-topmetal2 120 "$root/scripts/check_topmetal2.sh" "$gds" "$work/$name" 1 \
        > "$work/$name.out" 2>&1
    got=$([ $? -eq 0 ] && echo pass || echo fail)
    if [ "$got" = "$want" ]; then
        echo "  ok    $name: $got"
    else
        echo "  FAIL  $name: $got, expected $want"
        cat "$work/$name.out"
        failures=$((failures + 1))
    fi
}

count=0
for gds in "$work"/cases/*.gds; do
    name=$(basename "$gds" .gds)
    case $name in
        *_fail) expect "$name" "$gds" fail ;;
        *) expect "$name" "$gds" pass ;;
    esac
    count=$((count + 1))
done
expect missing_file "$work/cases/none.gds" fail

if [ "$count" -ne 6 ]; then
    echo "FAIL  check-topmetal2-cases  $count cases drawn, 6 expected"
    exit 1
fi
if [ "$failures" -ne 0 ]; then
    echo "FAIL  check-topmetal2-cases  $failures of $((count + 1)) cases"
    exit 1
fi
echo "PASS  check-topmetal2-cases  $((count + 1)) cases"
