# ============================================================================
# antenna_eco.tcl: antenna ratios as the kit's deck counts them, by ECO
# ============================================================================

# The router's antenna check leaves out two areas that the kit's deck
# counts. A cell's Metal1 pin adds up to about 1 to the cumulative ratio
# of 200, and an SRAM input carries the metal inside the macro, for which
# its LEF gives ANTENNAMAXAREACAR (55.4 on Metal2). On run route-s8's GDS
# the strict deck found a sg13g2_a22oi_1 input at 200.6 and a sg13g2_nor3_1
# input at 200.2, which the router read as 199.80 and 199.86, and an SRAM
# address input at 243.7, read as 187.97.
#
# This stage judges the routed database by tighter bounds: the cumulative
# ratio of every layer less ANTENNA_ECO_MARGIN percent, and for the nets
# of the SRAM inputs that bound less the pin's own ratio. A flagged SRAM
# input gets a buffer beside its pin, so that its net stays short, and
# every other flagged gate a diode beside it. The nets that changed are routed again, and a round repeats while
# a net stays flagged, up to ANTENNA_ECO_ROUNDS. With nothing flagged, the
# database is copied.

source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] timing_mend.tcl]

set input  $::env(RESULTS_DIR)/5_4_clock.odb
set output $::env(RESULTS_DIR)/5_5_antenna.odb

open_tree_stage 5_4_clock.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Cumulative ratio of each routing layer, as the technology LEF gives it
set layer_car [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer hasDefaultAntennaRule]} {
        dict set layer_car [$layer getName] [[$layer getDefaultAntennaRule] getCAR]
    }
}

proc set_car_bound {reduce} {
    set tech [ord::get_db_tech]
    dict for {name car} $::layer_car {
        set bound [expr {$car * (1.0 - $::env(ANTENNA_ECO_MARGIN) / 100.0) - $reduce}]
        [[$tech findLayer $name] getDefaultAntennaRule] setCAR $bound
    }
}

# SRAM input pins' own cumulative ratio, the largest over its layers
set pin_car [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
    set stream [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
            set pin ""
        } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.]+)} $line -> ratio]} {
            set key $macro/$pin
            if {![dict exists $pin_car $key] || [dict get $pin_car $key] < $ratio} {
                dict set pin_car $key $ratio
            }
        }
    }
    close $stream
}
puts "Antenna ECO: [dict size $pin_car] macro pins with a ratio of their own"

# Flagged pins: {sram {SRAM input ...} cells {gate input ...}}
proc flagged_nets {} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/5_5_antenna_check.rpt

    set_car_bound 0.0
    check_antennas -report_file $report
    set cells {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
            set gate [[$block findInst $inst] findITerm $pin]
            if {![[$gate getInst] isBlock]} {
                lappend cells $gate
            }
        }
    }
    close $stream

    set sram {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
                || ![dict exists $::pin_car $key]} {
                continue
            }
            set_car_bound [dict get $::pin_car $key]
            if {[check_antennas -net [$net getName]] > 0} {
                lappend sram $iterm
            }
        }
    }
    set_car_bound 0.0
    return [dict create sram $sram cells $cells]
}

# A buffer beside a flagged SRAM input takes the pin alone, so that the
# pin's net is a few microns long and the long wire, with the pin's first
# diode, ends on the buffer's input
set ::antenna_buffer_count 0
proc buffer_sram_pin {iterm} {
    set macro [$iterm getInst]
    set name  [$macro getName]/[[$iterm getMTerm] getName]
    set box   [$macro getBBox]
    lassign [$iterm getAvgXY] -> x y
    set offset [dbu 5.0]
    set below [expr {$y - [$box yMin] < [$box yMax] - $y}]
    set y [expr {$below ? [$box yMin] - $offset : [$box yMax] + $offset}]
    set index [incr ::antenna_buffer_count]
    insert_buffer -buffer_cell $::env(ANTENNA_ECO_BUFFER) -load_pins [list [sta::find_pin $name]] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name antenna_buf_$index -net_name antenna_buf_net_$index
    puts "Antenna ECO: $name buffered by antenna_buf_$index"
}

# A diode beside each flagged gate, legalized with the new cells
set ::diode_master [[ord::get_db] findMaster $::env(SRAM_DIODE_CELL)]
set ::antenna_diode_count 0
proc add_gate_diode {gate} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master antenna_diode_[incr ::antenna_diode_count]]
    [$diode findITerm A] connect [$gate getNet]
    lassign [$gate getAvgXY] -> x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    puts "Antenna ECO: [[$gate getInst] getName]/[[$gate getMTerm] getName], diode [$diode getName]"
}

set flagged [flagged_nets]
set saved 0
for {set round 1} {1} {incr round} {
    set sram  [dict get $flagged sram]
    set cells [dict get $flagged cells]
    puts "Antenna ECO round $round: [llength $sram] SRAM inputs and [llength $cells] gates over the bounds"
    if {[llength $sram] + [llength $cells] == 0 || $round > $::env(ANTENNA_ECO_ROUNDS)} {
        break
    }

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }

    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    detailed_placement

    foreach iterm $sram {
        buffer_sram_pin $iterm
    }
    foreach gate $cells {
        add_gate_diode $gate
    }

    # Only the new cells move while they are legalized
    set added {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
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

    set touched [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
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
    puts "Antenna ECO round $round: [llength $added] new cells, [dict size $touched] nets to route again"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_antenna_r${round}_congestion.rpt
    place_fill
    check_placement -verbose

    # The router's own antenna rounds judge by the kit's bounds
    dict for {name car} $layer_car {
        [[$tech findLayer $name] getDefaultAntennaRule] setCAR $car
    }
    detailed_route_with_antennas $::env(REPORTS_DIR)/5_5_antenna_r${round}_drc.rpt $::env(DRT_ANTENNA_ITERATIONS) \
        $::env(REPORTS_DIR)/5_5_antenna_r${round}_antennas.log
    global_connect
    if {![design_is_routed]} {
        utl::error FLW 710 "The design has unrouted nets after the antenna ECO."
    }
    set saved 1
    set flagged [flagged_nets]
}

# The database keeps the kit's bounds
dict for {name car} $layer_car {
    [[$tech findLayer $name] getDefaultAntennaRule] setCAR $car
}
if {$saved} {
    rename_nets_apart
    write_db $output
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_antenna.sdc
} else {
    file copy -force $input $output
    file copy -force $::env(RESULTS_DIR)/5_4_clock.sdc $::env(RESULTS_DIR)/5_5_antenna.sdc
}
set left [expr {[llength [dict get $flagged sram]] + [llength [dict get $flagged cells]]}]
if {$left > 0} {
    puts "Antenna ECO: $left nets stay over the bounds"
}
