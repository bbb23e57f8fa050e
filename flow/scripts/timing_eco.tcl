# ============================================================================
# timing_eco.tcl: hold, setup and slew on the routed wires, by ECO
# ============================================================================

# The routed database is timed on its own extracted parasitics, both corners
# in one session, and mended by one round of timing_mend.tcl. With nothing
# to mend the database is saved unchanged.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] timing_mend.tcl]
source [file join [file dirname [info script]] extract.tcl]

open_tree_stage 5_2_drt.odb
set_dont_use $::env(DONT_USE_CELLS)

# The detailed route stage wrote the parasitics after saving its database.
# Extraction here would drop the router's minimum-area patches from the
# database that this stage saves.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt_$corner.spef
}
exclude_record_port
report_corners "Timing on the routed wires"

if {![mend_timing eco_wire hold_eco 5_3_eco]} {
    file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_3_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
    exit
}
report_design_area

rename_nets_apart
save_stage 5_3_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc

# The ECO's own routes can leave a miss that the estimates before them hid.
# Each saved round is timed on its extracted wires, and a miss at any corner
# gets a further round, with cells of their own names.
for {set round 1} {1} {incr round} {
    extract_saved $::env(RESULTS_DIR)/5_3_eco.odb 5_3_eco
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
    }
    report_corners "Timing after ECO round $round"
    if {$round >= $::env(TIMING_ECO_ROUNDS) || ![timing_missed]} {
        break
    }
    set next [expr {$round + 1}]
    if {![mend_timing eco_wire_r$next hold_eco_r$next 5_3_eco_r$next]} {
        break
    }
    report_design_area
    rename_nets_apart
    save_stage 5_3_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
}
report_worst_setup_stages $::env(SETUP_SLACK_MARGIN)
set slow_inputs [slow_macro_inputs $::env(TIMING_ECO_MACRO_SLEW)]
puts [format "After the ECO: %d macro inputs over %.3f ns of slew" [llength $slow_inputs] $::env(TIMING_ECO_MACRO_SLEW)]
foreach input $slow_inputs {
    puts [format "  %s %.3f ns" [get_full_name [lindex $input 0]] [lindex $input 1]]
}
set slow_pins [slow_signal_pins $::env(TIMING_ECO_SIGNAL_SLEW_MARGIN)]
puts [format "After the ECO: %d standard-cell pins less than %.3f ns inside their slew limit" \
          [llength $slow_pins] $::env(TIMING_ECO_SIGNAL_SLEW_MARGIN)]
foreach entry $slow_pins {
    lassign $entry pin limit slew slack
    puts [format "  %s %.3f ns (limit %.3f ns)" [get_full_name $pin] $slew $limit]
}
