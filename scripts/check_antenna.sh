#!/usr/bin/env bash
# ============================================================================
# check_antenna.sh: kit antenna deck with diodes counted strictly
# ============================================================================

set -euo pipefail

gds=$1
work=$2
threads=$3
deck_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$work"

if [ ! -f "$gds" ]; then
    echo "FAIL  check-antenna  $gds does not exist"
    exit 1
fi

# The kit's deck lets any diode on a net protect every gate of it, even one
# that only a higher metal joins to the diode. This copy counts a diode only
# where it protects the gate on the layer being judged, as the SRAM pins and
# long nets need.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$work/strict.drc"
if cmp -s "$deck_dir/antenna.drc" "$work/strict.drc"; then
    echo "FAIL  check-antenna  the kit's deck no longer has the lines that the strict copy changes"
    exit 1
fi

rm -f "$work/antenna.lyrdb"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell=tca_chip \
    -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/run.log" 2>&1

if [ ! -s "$work/antenna.lyrdb" ]; then
    echo "FAIL  check-antenna  the deck wrote no report, see $work/run.log"
    exit 1
fi

# Violations by rule
python3 - "$work/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree

root = tree.parse(sys.argv[1]).getroot()
rules = [category.findtext("name") for category in root.iter("category")]
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
for rule, count in sorted(counts.items()):
    print(f"  {rule:20s} {count:6d}")
if not rules:
    print("FAIL  check-antenna  the report lists no rule")
    sys.exit(1)
elif counts:
    print(f"FAIL  check-antenna  {sum(counts.values())} violations of {len(counts)} rules")
    sys.exit(1)
else:
    print(f"PASS  check-antenna  no violation of {len(rules)} rules")
PY
