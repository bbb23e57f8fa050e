# ============================================================================
# abstract.tcl: timing and Liberty model at one corner
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# One corner alone, because in a session with several the fast model takes
# the slow corner's clock-to-output delays
set corner $::env(ABSTRACT_CORNER)
set ::env(CORNERS) $corner

# The model would count the board's driving cell into every input arc, so
# the constraints are read without it
proc set_driving_cell {args} {}

open_tree_stage 6_final.odb
read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
report_parasitic_annotation
report_corners "Timing at the $corner corner alone, inputs without the board driver"

# The model holds the insertion delay of the trees, and the source latency
# of the board comes on top at the level above
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name tca_chip_$corner \
    $::env(RESULTS_DIR)/tca_chip_$corner.lib
