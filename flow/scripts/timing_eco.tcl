# ============================================================================
# timing_eco.tcl: hold and setup misses on the routed wires, mended by ECO
# ============================================================================

# The routed database is timed on its own extracted parasitics, both corners
# in one session. A setup miss on the routed wires comes from a weak gate
# that drives a long wire, which the global routes gave too little
# capacitance: such a driver gets a buffer beside it that drives the wire.
# Hold misses below the margin get a delay cell on their load pin, as at
# global route. Only the new cells move: every other cell is locked while
# the new ones are legalized. The nets whose pins changed lose their wires
# and are routed again, with the antenna rounds of the detailed route stage.
# With nothing to mend the database is saved unchanged.
#
# repair_timing cannot serve here: with the extracted parasitics and the
# incremental global route it stopped with RSZ-0074 (no global route tree
# for a net) on run route-s2's routed database.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] extract.tcl]

# ----------------------------------------------------------------------------
# Setup: buffers on the slow wires
# ----------------------------------------------------------------------------

# Span of a net's pins (half the perimeter of their box), in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] -> x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc late_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# The stages of the paths below the margin (up to count of them to each
# endpoint) whose gate takes longer than stage_delay, or has an output slew
# over TIMING_ECO_STAGE_SLEW, on a net whose pins span more than span, as a
# dict from the driver's pin name to {pin net delay span slew}. Buffers of four
# or more drives are left, since a buffer beside them gains nothing.
proc slow_wire_stages {margin stage_delay span count} {
    # The pins of every path first: reading an arrival frees the path ends
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count $count \
                          -unique_paths_to_endpoint] {
        lappend paths [lreverse [[$path_end path] pins]]
    }
    set stages [dict create]
    foreach pins $paths {
        set previous ""
        foreach pin $pins {
            if {$previous ne "" && ![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"
                && [get_full_name [$pin instance]] eq [get_full_name [$previous instance]]} {
                set delay [expr {[late_arrival $pin] - [late_arrival $previous]}]
                set iterm [sta::sta_to_db_pin $pin]
                set net   [$iterm getNet]
                set master [[$iterm getInst] getMaster]
                set out_slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                if {($delay > $stage_delay || $out_slew > $::env(TIMING_ECO_STAGE_SLEW))
                    && [$net getSigType] eq "SIGNAL"
                    && ![regexp {_buf_(4|8|16)$} [$master getName]]} {
                    set wire [net_span $net]
                    if {$wire > $span} {
                        dict set stages [get_full_name $pin] [list $pin $net $delay $wire $out_slew]
                    }
                }
            }
            set previous $pin
        }
    }
    return $stages
}

proc report_worst_setup_stages {margin} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        incr count
    }
    puts [format "Setup: %d endpoints below %.3f ns" $count $margin]
    report_checks -path_delay max -group_path_count 1 -format full -fields {capacitance slew fanout}
}

# A buffer beside each slow driver takes over all of its loads, so that the
# gate drives a short wire and the buffer the long one
proc buffer_slow_wires {margin stage_delay span count cell} {
    set stages [slow_wire_stages $margin $stage_delay $span $count]
    set added 0
    foreach name [lsort [dict keys $stages]] {
        lassign [dict get $stages $name] pin net delay wire slew
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
            puts [format "Wire buffer: %s skipped, its net has no cell loads or drives a port" $name]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] -> x y
        incr added
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [microns $x] [microns $y]] \
            -buffer_name eco_wire_$added -net_name eco_wire_net_$added
        puts [format "Wire buffer: %s took %.3f ns (slew %.3f ns) on %.1f um of pin span, %d loads: %s" \
                  $name $delay $slew $wire [llength $loads] $cell]
    }
    puts "Wire buffer: [dict size $stages] slow stages, $added buffers"
    return $added
}

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------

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
report_worst_setup_stages $::env(SETUP_SLACK_MARGIN)
puts [format "Routed: %d endpoints below %.3f ns of hold, setup WNS %.3f ns" \
    $hold_misses $::env(TIMING_ECO_HOLD_MARGIN) $setup_wns]

if {$hold_misses == 0 && $setup_wns >= $::env(SETUP_SLACK_MARGIN)} {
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

set wire_buffers 0
if {$setup_wns < $::env(SETUP_SLACK_MARGIN)} {
    set wire_buffers [buffer_slow_wires $::env(SETUP_SLACK_MARGIN) $::env(TIMING_ECO_STAGE_DELAY) \
                          $::env(TIMING_ECO_SPAN) $::env(TIMING_ECO_PATHS) $::env(TIMING_ECO_BUFFER)]
}
# The longer delay cell goes wherever setup allows it, and the shorter one
# elsewhere. On route-s3's routed database one sg13g2_dlygate4sd1_1 ahead
# of an SRAM data input left its hold at -0.064 ns from -0.067 ns, since
# the sharper slew at the pin raised the macro's hold time.
unset_case_analysis [get_ports {scan_en test_mode}]
set delay_cells [repair_hold_leftovers hold_eco $::env(TIMING_ECO_HOLD_MARGIN) $::env(TIMING_ECO_HOLD_CELL) \
                     $::env(TIMING_ECO_HOLD_CELL_DELAY) $::env(SETUP_SLACK_MARGIN)]
incr delay_cells [repair_hold_leftovers hold_eco $::env(TIMING_ECO_HOLD_MARGIN) $::env(HOLD_FIX_CELL) \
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
puts "Timing ECO: [llength $changed] new or resized cells, $wire_buffers wire buffers, $delay_cells delay cells"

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

place_fill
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
