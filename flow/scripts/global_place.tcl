# ============================================================================
# global_place.tcl: timing- and routability-driven global placement
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 2_floorplan.odb
set_dont_use $::env(DONT_USE_CELLS)

set options {}
# One timing-driven pass only, at 79% overflow: this OpenROAD stops on an
# assertion (RequiredCmp::requiredsSave) in its second pass
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOW)
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}

global_placement {*}$options \
    -density   $::env(PLACE_DENSITY) \
    -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp.odb
