#!/usr/bin/env bash
# ============================================================================
# check_topmetal2.sh: TopMetal2 space beside wide lines (kit rule TM2.bR)
# ============================================================================

set -euo pipefail

gds=$1
work=$2
threads=${3:-4}
here=$(cd "$(dirname "$0")" && pwd)
rules=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

mkdir -p "$work"

if [ ! -f "$gds" ]; then
    echo "FAIL  check-topmetal2  $gds does not exist"
    exit 1
fi
if [ ! -f "$rules" ]; then
    echo "FAIL  check-topmetal2  the kit's rule table $rules does not exist"
    exit 1
fi

rm -f "$work/topmetal2.lyrdb"
if ! klayout -b -r "$here/check_topmetal2.drc" -rd input="$gds" -rd topcell=tca_chip \
        -rd report="$work/topmetal2.lyrdb" -rd rules="$rules" -rd threads="$threads" > "$work/run.log" 2>&1; then
    tail -n 20 "$work/run.log"
    echo "FAIL  check-topmetal2  the deck failed, see $work/run.log"
    exit 1
fi
grep '^  TM2\|^TopMetal2' "$work/run.log" || true

polygons=$(sed -n 's/^TopMetal2 polygons: \([0-9]*\)$/\1/p' "$work/run.log")
count=$(sed -n 's/^TM2.bR violations: \([0-9]*\)$/\1/p' "$work/run.log")
if [ ! -s "$work/topmetal2.lyrdb" ] || [ -z "$count" ] || [ -z "$polygons" ]; then
    echo "FAIL  check-topmetal2  the deck wrote no report or no count, see $work/run.log"
    exit 1
elif [ "$polygons" -eq 0 ]; then
    echo "FAIL  check-topmetal2  $gds has no TopMetal2 shape"
    exit 1
elif [ "$count" -ne 0 ]; then
    echo "FAIL  check-topmetal2  $count TM2.bR violations"
    exit 1
fi
echo "PASS  check-topmetal2  no TM2.bR violation among $polygons TopMetal2 polygons"
