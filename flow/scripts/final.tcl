# ============================================================================
# final.tcl: final database, netlist, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]

open_tree_stage 5_5_antenna.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Every cell added since the grid joins the supply nets
global_connect

# No net bears an instance's name when the parasitics are written
rename_nets_apart

save_stage 6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tca_chip.lef

# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------

# Fill, diodes, pad fillers, corners and bond pads have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# The spare strap reservations stay in the database for the power ECO. The
# DEF for the GDS goes without them, since the streamer would draw them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

extract_corners 6_final

# ----------------------------------------------------------------------------
# Timing on the extracted parasitics
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_parasitic_annotation
report_clock_trees
report_design_area
write_timing_report 6_1_final
