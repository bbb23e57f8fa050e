#!/usr/bin/env bash
# ============================================================================
# check_scan.sh: scan shift simulation of a stitched database
# ============================================================================

set -euo pipefail

database=$1
work=$2
seed=$3
scripts=$(cd "$(dirname "$0")" && pwd)
kit=${PDK_ROOT:?}/ihp-sg13g2/libs.ref

mkdir -p "$work"

step() {
    local label=$1
    local log=$2
    shift 2
    if ! "$@" > "$log" 2>&1; then
        grep -E '^(FAIL|\[ERROR|%Error|ERROR)' "$log" | head -5 || true
        echo "FAIL  check-scan     $label failed, see $log"
        exit 1
    fi
}

# ----------------------------------------------------------------------------
# Netlist and chains
# ----------------------------------------------------------------------------

step "netlist from $database" "$work/netlist.log" \
    env SCAN_DB="$database" SCAN_DIR="$work" \
    openroad -no_init -threads 2 -exit "$scripts/scan_netlist.tcl"
grep -E '^  ' "$work/netlist.log"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Verilator cannot use the kit's Verilog models, whose timing checks drive
# the delayed clock and data nets, so the models are built from the kit's
# Liberty functions. The clock gate has no function there and has its own.
step "cell models" "$work/models.log" \
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
                 write_verilog -noattr $work/cells.v;
                 design -reset;
                 read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
                 write_verilog -noattr $work/pads.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The graph optimizer (DFG) alone took over three minutes on this netlist
# and saves nothing in a run this short. Every register starts at a random
# value, as on silicon, so only the flush of the chains can clear it.
rm -rf "$work/obj"
step "Verilator build" "$work/verilate.log" \
    verilator --binary --timing -fno-dfg --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module scan_shift_tb -j 2 --Mdir "$work/obj" -CFLAGS -O1 \
    "$scripts/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/pads.v" \
    "$scripts/sg13g2_slgcp_1.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

"$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" 2>&1 | grep -E '^(PASS|FAIL)'
