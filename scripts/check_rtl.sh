#!/usr/bin/env bash
# ============================================================================
# check_rtl.sh: synthesized netlist against the RTL, register by register
# ============================================================================

set -euo pipefail

netlist=$1
work=$2
scripts=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$scripts/.." && pwd)
lib=${FLOW_HOME:?}/platforms/ihp-sg13g2/lib
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib

mkdir -p "$work"
rm -f "$work"/*.aig "$work"/*.json "$work"/hints.txt

step() {
    local label=$1
    local log=$2
    shift 2
    if ! "$@" > "$log" 2>&1; then
        grep -E '^(ERROR|Error|Traceback|  problem)' "$log" | head -5 || true
        echo "FAIL  check-rtl      $label failed, see $log"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if [ ! -f "$netlist" ]; then
    echo "FAIL  check-rtl      $netlist does not exist"
    exit 1
fi

top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$project/design.json")
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$project/design.json")
macros=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$project/design.json")

export RTL_CHECK_WORK=$work
export RTL_CHECK_TOP=$top
export RTL_CHECK_NETLIST=$netlist
export RTL_CHECK_CLOCK_GATE=$scripts/check_rtl_clock_gate.v
export RTL_CHECK_CELL_LIB=$lib/sg13g2_stdcell_typ_1p20V_25C.lib
export RTL_CHECK_FILES=$(cd "$project" && for file in $rtl; do echo -n "$project/$file "; done)
export RTL_CHECK_BOX_LIBS="$lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(for m in $macros; do echo -n "$sram/${m}_typ_1p20V_25C.lib "; done)"

for file in $RTL_CHECK_FILES $RTL_CHECK_CELL_LIB $RTL_CHECK_BOX_LIBS; do
    if [ ! -f "$file" ]; then
        echo "FAIL  check-rtl      $file does not exist"
        exit 1
    fi
done

step "reading the RTL and netlist" "$work/read.log" \
    yosys -q -l "$work/read.yosys.log" -c "$scripts/check_rtl_read.tcl"

# ----------------------------------------------------------------------------
# Pairing and proof
# ----------------------------------------------------------------------------

# Functional mode: scan enable and test mode low. Pads and SRAM macros are
# black boxes whose pins are compared and whose outputs are shared.
pair() {
    python3 "$scripts/check_rtl_pair.py" \
        --rtl "$work/rtl.json" --rtl-merged "$work/rtl_merged.json" --encodings "$work/encodings.txt" \
        --netlist "$work/netlist.json" --cells "$work/cells.json" --top "$top" \
        --black-box 'sg13g2_IOPad*' $(for m in $macros; do echo "--black-box $m"; done) \
        --tie scan_en=0 --tie test_mode=0 \
        --miter "$work/miter.json" --pairs "$work/pairs.txt" --summary "$work/summary.json" "$@"
}

# The first pass looks for partners of the RTL registers that the netlist
# lacks among the netlist registers of equal function
step "pairing" "$work/pair.log" pair --probe
step "miter" "$work/miter.log" yosys -q -l "$work/miter.yosys.log" -c "$scripts/check_rtl_prove.tcl"
step "partners" "$work/match.log" \
    python3 "$scripts/check_rtl_result.py" match --aig "$work/miter.aig" --map "$work/miter.map" \
    --hints "$work/hints.txt" --summary "$work/summary.json"
cat "$work/match.log"

# The second pass proves the pairing
step "pairing" "$work/pair.log" pair --hints "$work/hints.txt"
cat "$work/pair.log"
step "miter" "$work/miter.log" yosys -q -l "$work/miter.yosys.log" -c "$scripts/check_rtl_prove.tcl"

# Sweeping proves most outputs, and a SAT call each the rest. A conflict
# limit that runs out leaves the output undecided, which fails.
step "proof" "$work/prove.log" \
    yosys-abc -c "&r $work/miter.aig; &fraig; &sat -z -v -C 200000; &w $work/swept.aig"

python3 "$scripts/check_rtl_result.py" verdict --aig "$work/swept.aig" --map "$work/miter.map" \
    --log "$work/prove.log" --summary "$work/summary.json" --report "$work/not_proved.txt"
