# ============================================================================
# detail_route.tcl: fill cells, detailed routing and antenna repair
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] extract.tcl]

open_tree_stage 5_1_grt.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill cells only: the kit's decap cells break M1.b beside some
# neighbours. Placed before routing, the fill cells are routed around.
place_fill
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

# The database goes out before extraction: extract_parasitics drops the
# router's minimum-area patches, and the sign-off routing check of run
# route-s2 then found 27,375 Min_Area markers on Metal2 to Metal4. No net
# may bear an instance's name in the parasitics written below.
rename_nets_apart
save_stage 5_2_drt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_drt.sdc

# Parasitics of the routed wires at each corner, for the timing ECO, and
# the timing on them
extract_corners 5_2_drt
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt_$corner.spef
}
write_timing_report 5_2_drt
