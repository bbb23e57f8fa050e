# ============================================================================
# global_route.tcl: global routing, antenna repair and routed timing
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_tree_stage 4_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM antenna diodes
# ----------------------------------------------------------------------------

# The SRAMs' LEF gives their pins no antenna values, so a long wire into an
# SRAM input, or from an SRAM output into a gate, passes check_antennas but
# can break the rule in the GDS. Each SRAM input gets a diode beside its
# pin, outside the macro, and each gate that an SRAM drives one beside it.
set diode_master [[ord::get_db] findMaster $::env(SRAM_DIODE_CELL)]
set diode_count  0
proc add_diode {net x y} {
    set name  sram_diode_[incr ::diode_count]
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

set offset [dbu $::env(SRAM_DIODE_OFFSET)]
foreach macro [$block getInsts] {
    if {![$macro isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
            add_diode $net $x [expr {$below ? [$box yMin] - $offset : [$box yMax] + $offset}]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "SRAM antenna diodes: $diode_count"

detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Layer capacities, the reserved strap positions included
source $::env(FASTROUTE_TCL)

global_route -verbose \
    -congestion_iterations  $::env(GRT_CONGESTION_ITERATIONS) \
    -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt

estimate_parasitics -global_routing
write_timing_report 5_1_grt_before_repair
report_worst_paths "Worst paths at global route"

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# The repairs change cells and nets. The incremental route then takes the
# nets that legal placement moves as well, as in the stock flow.
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
if {$::env(GRT_REPAIR_ROUNDS) > 0} {
    exclude_record_port
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup_rounds $::env(GRT_REPAIR_ROUNDS)
    set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
    repair_hold_with_scan

    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt

    estimate_parasitics -global_routing
    report_corners "Timing after repair at global route"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose

# New diodes and buffers join the supply nets
global_connect

check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.log

estimate_parasitics -global_routing
write_timing_report 5_1_1_grt

save_stage 5_1_1_grt.odb
