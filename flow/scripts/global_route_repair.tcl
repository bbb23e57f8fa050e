# ============================================================================
# global_route_repair.tcl: setup repair on the final global routes
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# The hold buffers, the incremental route and the diodes come after the
# first setup repair and load its paths again. In the session that inserted
# the diodes, repair_timing then stops with EST-0104 (inconsistent parasitics
# state), so this last round runs in a session of its own on the saved
# routes. The hold misses that repair left get a delay cell each.
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] record_balance.tcl]
source [file join [file dirname [info script]] leaf_balance.tcl]
open_tree_stage 5_1_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)

if {![grt::have_routes]} {
    utl::error FLW 621 "5_1_1_grt.odb holds no global routes."
}
estimate_parasitics -global_routing
report_corners "Timing on the final global routes"
report_worst_paths "Worst paths on the final global routes"

# ----------------------------------------------------------------------------
# clk balance
# ----------------------------------------------------------------------------

# The tree is balanced on these routes before any data repair, so that the
# setup repair, the record port balance and the hold fix below all see its
# final arrivals. The first legalization readies insert_buffer.
route_changes 5_1_congestion_final.rpt
if {[leaf_split_long_nets $::env(CLOCK_WIRE_LIMIT) $::env(CLOCK_REPEATER_REACH) \
                          $::env(CLOCK_SINK_SLEW_LIMIT)] > 0} {
    route_changes 5_1_congestion_final.rpt
}
for {set round 1} {$round <= $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
    if {[leaf_balance $::env(CLOCK_LEAF_WINDOW)] == 0} {
        break
    }
    route_changes 5_1_congestion_final.rpt
}
report_corners "Timing after the clk balance"

# ----------------------------------------------------------------------------
# Data repair
# ----------------------------------------------------------------------------

# The incremental route after the first repair can detour a new net through
# crowded lane logic: in the first pass with fitted wire capacitance a
# 265 um net took 1.6 mm of guides, 346 fF on an o21ai_1 with 5.1 ns of
# slew, and setup repair stopped at -1.84 ns on it. Slew and capacitance
# are mended on the final routes before setup.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
report_corners "Timing after design repair on the final global routes"

exclude_record_port
if {$::env(GRT_REPAIR_ROUNDS) > 0 && [sta::worst_slack -max] < 0} {
    repair_setup_rounds $::env(GRT_REPAIR_ROUNDS)
}

# Legal placement and routes for the setup repair's cells, which also ready
# the legalizer for the buffers and delay cells below
route_changes 5_1_congestion_final.rpt
if {[record_port_balance $::env(RECORD_BALANCE_STEP) $::env(CLOCK_BALANCE_TOLERANCE)] > 0} {
    route_changes 5_1_congestion_final.rpt
    record_port_balance $::env(RECORD_BALANCE_STEP) 1e9
}

# repair_timing -hold left endpoints below the margin (RSZ-0064), among them
# scan inputs fed straight from a Q with 7 ns of setup slack. The shift
# paths count, so scan_en and test_mode are released as in the hold repair.
# A delay cell's route changes its neighbours' wires, and the setup
# repair's cells read other hold once routed, so the rounds repeat on the
# new routes.
for {set round 1} {$round <= $::env(HOLD_FIX_ROUNDS)} {incr round} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set delay_cells [repair_hold_leftovers hold_fix $::env(GRT_HOLD_SLACK_MARGIN) $::env(HOLD_FIX_CELL) \
                         $::env(HOLD_FIX_CELL_DELAY) $::env(SETUP_SLACK_MARGIN)]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    if {$delay_cells == 0} {
        break
    }
    route_changes 5_1_congestion_final.rpt
    report_corners "Timing after hold fix round $round"
}

repair_antennas -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas_final.log

estimate_parasitics -global_routing
report_clock_trees
report_design_area
write_timing_report 5_1_grt

write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt.odb
