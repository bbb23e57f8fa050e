# ============================================================================
# clock_slew_eco.tcl: clock pin slew on the routed wires, by ECO
# ============================================================================

# The 150 ps clock slew limit holds at the typical corner, on the extracted
# routed wires. The tree's own repair judges the clock sinks at global
# route, on estimated wires, and the timing ECO before this stage judges
# setup, hold and SRAM input slew, not clock pins. On run route-s8's routed
# database one register clock pin read 150.63 ps at the typical corner: a
# sg13g2_buf_8 gated-clock leaf buffer drove seven registers over 0.14 pF of
# wire, and a sg13g2_buf_16 there gave 121 ps on the same wires.
#
# This stage extracts the saved database in a session of its own, times its
# clock pins in a session of the typical corner alone, and gives the driver
# of each clock net with a sink over CLOCK_ECO_SLEW the next larger cell of
# its kind (buffer or inverter). Only the resized drivers move; the nets on
# their pins are routed again, with the antenna rounds of the detailed route
# stage. A round repeats on its own extracted wires while a pin stays over,
# up to CLOCK_ECO_ROUNDS. With nothing over, the database is saved unchanged.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] timing_mend.tcl]

# open.tcl has read the flow's variables, whose corners are slow and fast
set ::env(CORNERS) typ

set input  $::env(RESULTS_DIR)/5_3_eco.odb
set output $::env(RESULTS_DIR)/5_4_clock.odb

# Clock pins of the registers, latches, clock gates and SRAMs over the
# limit, as {pin slew} pairs, worst first. On run route-s8's database the
# filter found 24,066 pins, the count of the sign-off command's clock tree.
proc slow_clock_pins {limit} {
    set found {}
    foreach pin [get_pins -hierarchical -quiet -filter "is_register_clock == 1" *] {
        set slew [pin_slew $pin]
        if {$slew > $limit} {
            lappend found [list $pin $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# The next larger buffer or inverter of the kit, or "" for the largest
# and for every other cell
proc next_drive {master} {
    if {![regexp {^(sg13g2_(buf|inv)_)([0-9]+)$} $master -> stem kind drive]} {
        return ""
    }
    set drives {1 2 4 8 16}
    set index [lsearch -exact $drives $drive]
    if {$index < 0 || $index == [llength $drives] - 1} {
        return ""
    }
    return $stem[lindex $drives [expr {$index + 1}]]
}

proc time_clock_pins {odb prefix} {
    extract_saved $odb $prefix
    read_spef -corner typ $::env(RESULTS_DIR)/${prefix}_typ.spef
    set slow [slow_clock_pins $::env(CLOCK_ECO_SLEW)]
    puts [format "Clock pins over %.3f ns of slew at the typical corner: %d" $::env(CLOCK_ECO_SLEW) [llength $slow]]
    foreach entry $slow {
        puts [format "  %s %.4f ns" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
    }
    return $slow
}

open_tree_stage 5_3_eco.odb
set slow [time_clock_pins $input 5_4_clock_in]
if {[llength $slow] == 0} {
    puts "Clock slew ECO: nothing to mend"
    file copy -force $input $output
    file copy -force $::env(RESULTS_DIR)/5_3_eco.sdc $::env(RESULTS_DIR)/5_4_clock.sdc
    exit
}

set block [ord::get_db_block]
set saved 0
for {set round 1} {1} {incr round} {
    # The driver of each net with a pin over the limit, once
    set drivers [dict create]
    foreach entry $slow {
        lassign $entry pin slew
        set net    [get_nets -of_objects $pin]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            puts "Clock slew ECO: [get_full_name $pin] has no driving cell pin"
            continue
        }
        set inst [[sta::sta_to_db_pin $driver] getInst]
        set name [$inst getName]
        if {![dict exists $drivers $name]} {
            dict set drivers $name [list $inst [get_full_name $pin] $slew [net_span [[ord::get_db_block] findNet [get_full_name $net]]]]
        }
    }

    set resize {}
    foreach name [lsort [dict keys $drivers]] {
        lassign [dict get $drivers $name] inst pin slew span
        set master [[$inst getMaster] getName]
        set next [next_drive $master]
        puts [format "Clock slew ECO: %s (%s) drives %s at %.4f ns over %.1f um of pin span%s" \
                  $name $master $pin $slew $span [expr {$next eq "" ? ", no larger cell: left" : ", to $next"}]]
        if {$next ne ""} {
            lappend resize [list $inst $next]
        }
    }
    if {[llength $resize] == 0} {
        break
    }
    set saved 1

    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    detailed_placement

    # Only the resized drivers may move while they are legalized
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set touched [dict create]
    foreach entry $resize {
        lassign $entry inst next
        replace_cell [$inst getName] $next
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched $net 1
            }
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach net [dict keys $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Clock slew ECO round $round: [llength $resize] drivers resized, [dict size $touched] nets to route again"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_clock_r${round}_congestion.rpt
    place_fill
    check_placement -verbose
    detailed_route_with_antennas $::env(REPORTS_DIR)/5_4_clock_r${round}_drc.rpt $::env(DRT_ANTENNA_ITERATIONS) \
        $::env(REPORTS_DIR)/5_4_clock_r${round}_antennas.log
    global_connect
    if {![design_is_routed]} {
        utl::error FLW 709 "The design has unrouted nets after the clock slew ECO."
    }
    rename_nets_apart
    write_db $output
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_clock.sdc

    set slow [time_clock_pins $output 5_4_clock]
    if {[llength $slow] == 0 || $round >= $::env(CLOCK_ECO_ROUNDS)} {
        break
    }
}
if {!$saved} {
    file copy -force $input $output
    file copy -force $::env(RESULTS_DIR)/5_3_eco.sdc $::env(RESULTS_DIR)/5_4_clock.sdc
}
if {[llength $slow] > 0} {
    puts "Clock slew ECO: [llength $slow] clock pins stay over [format %.3f $::env(CLOCK_ECO_SLEW)] ns"
}
