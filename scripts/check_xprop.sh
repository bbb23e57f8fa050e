#!/usr/bin/env bash
# ============================================================================
# check_xprop.sh: four-state simulation of the chip after reset
# ============================================================================

set -euo pipefail

netlist=$1
work=$2
run_us=$3
streams=$4
scripts=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref

mkdir -p "$work"

if [ ! -f "$netlist" ]; then
    echo "FAIL  check-xprop    $netlist does not exist"
    exit 1
fi

# Icarus stops on the RTL at the CORDIC's unpacked array parameters, so the
# synthesized netlist runs on the kit's four-state cell models. The models'
# conditional path delays are not supported and not needed.
if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o "$work/xprop.vvp" \
        "$scripts/xprop_tb.sv" "$netlist" \
        "$kit/sg13g2_io/verilog/sg13g2_io.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -5
    echo "FAIL  check-xprop    Icarus cannot compile $netlist, see $work/compile.log"
    exit 1
fi

vvp -n "$work/xprop.vvp" +run_us="$run_us" +streams="$streams" 2>&1 | tee "$work/run.log" \
    | grep -E '^(PASS|FAIL|INFO)'
