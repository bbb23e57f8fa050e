# ============================================================================
# detail_route.tcl: fill cells, detailed routing and antenna repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route.tcl]

open_tree_stage 5_1_grt.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break M1.b beside some
# neighbours. Placed before routing, the fill cells are routed around.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route and antennas
# ----------------------------------------------------------------------------

detailed_route_with_antennas $::env(REPORTS_DIR)/5_2_route_drc.rpt $::env(DRT_ANTENNA_ITERATIONS) \
    $::env(REPORTS_DIR)/5_2_antennas.log

# New diodes and fill join the supply nets
global_connect

if {![design_is_routed]} {
    utl::error FLW 601 "The design has unrouted nets after detailed routing."
}
report_design_area

# Timing on the routed wires, extracted at the kit's nominal rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_timing_report 5_2_drt

save_stage 5_2_drt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_drt.sdc
