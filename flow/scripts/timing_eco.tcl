# ============================================================================
# timing_eco.tcl: hold and setup misses on the routed wires, mended by ECO
# ============================================================================

# The routed database is timed on its own extracted parasitics, both corners
# in one session. Hold misses below the margin get a delay cell on their
# load pin, as at global route; setup misses get the setup repair rounds.
# Only the new and resized cells move: every other cell is locked while the
# new ones are legalized. The nets whose pins changed lose their wires and
# are routed again, with the antenna rounds of the detailed route stage.
# With nothing to mend the database is saved unchanged.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] extract.tcl]

open_tree_stage 5_2_drt.odb
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The detailed route stage wrote the parasitics after saving its database.
# Extraction here would drop the router's minimum-area patches from the
# database that this stage saves.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt_$corner.spef
}
exclude_record_port
report_corners "Timing on the routed wires"

# Misses in both modes' paths: the shift paths count, as in the hold repair
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_misses [llength [hold_fix_endpoints $::env(TIMING_ECO_HOLD_MARGIN)]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set setup_wns [sta::worst_slack -max]
puts [format "Routed: %d endpoints below %.3f ns of hold, setup WNS %.3f ns" \
    $hold_misses $::env(TIMING_ECO_HOLD_MARGIN) $setup_wns]

if {$hold_misses == 0 && $setup_wns >= 0} {
    puts "Timing ECO: nothing to mend"
    file copy -force $::env(RESULTS_DIR)/5_2_drt.odb $::env(RESULTS_DIR)/5_3_eco.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
    exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The cells' masters and places before the edits
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The legalizer must be set up before insert_buffer places a cell
detailed_placement

if {$setup_wns < 0} {
    repair_setup_rounds $::env(TIMING_ECO_REPAIR_MINUTES)
}
unset_case_analysis [get_ports {scan_en test_mode}]
set delay_cells [repair_hold_leftovers hold_eco $::env(TIMING_ECO_HOLD_MARGIN) $::env(HOLD_FIX_CELL) \
                     $::env(HOLD_FIX_CELL_DELAY) $::env(SETUP_SLACK_MARGIN)]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# New cells and cells of another size may move; the rest stay locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Timing ECO: [llength $changed] new or resized cells, $delay_cells delay cells"

# Every net on a pin of a changed cell loses its wires, and so does every
# net whose pins moved
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Timing ECO: [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement -verbose

detailed_route_with_antennas $::env(REPORTS_DIR)/5_3_eco_drc.rpt $::env(DRT_ANTENNA_ITERATIONS) \
    $::env(REPORTS_DIR)/5_3_eco_antennas.log
global_connect

if {![design_is_routed]} {
    utl::error FLW 631 "The design has unrouted nets after the timing ECO."
}
report_design_area

save_stage 5_3_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc

# Timing of the ECO on freshly extracted wires, after the database is saved
extract_corners 5_3_eco
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco_$corner.spef
}
report_corners "Timing after the ECO"
