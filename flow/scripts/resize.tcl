# ============================================================================
# resize.tcl: electrical repair and setup repair of the placed netlist
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_2_scan_stitch.odb
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# The functional constraints hold scan_en and test_mode constant, and the
# resizer leaves constant nets alone. Both switch in test, and scan_en
# reaches every register, so they are released for the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en test_mode}]

if {$::env(PLACE_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
        -sequence unbuffer,sizeup,swap,buffer
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

# New latches, ties and buffers join the supply nets
global_connect

save_stage 3_3_resize.odb
