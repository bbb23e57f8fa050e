# ============================================================================
# cts_repair.tcl: setup and hold repair on the propagated clock tree
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_tree_stage 4_1_cts.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tree_count [llength [$block getInsts]]

estimate_parasitics -placement
report_corners "Timing after the clock tree, before repair"
report_worst_paths "Worst paths before repair"
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
exclude_record_port

# ----------------------------------------------------------------------------
# Electrical, setup and hold
# ----------------------------------------------------------------------------

# The moved mp_clk divider and the tree's new loads leave a few long nets
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)

repair_setup_rounds $::env(CTS_REPAIR_ROUNDS)
repair_hold_with_scan

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# New buffers join the supply nets
global_connect

estimate_parasitics -placement
report_clock_trees
report_worst_paths "Worst paths after repair"
puts "Repair cells: [expr {[llength [$block getInsts]] - $tree_count}] added"
report_design_area
write_timing_report 4_2_repair

save_stage 4_cts.odb
