# ============================================================================
# timing_mend.tcl: hold, setup and slew on routed wires, by ECO
# ============================================================================

# The caller has read a routed database with every corner and the
# parasitics of its routed wires. A setup miss on the routed wires comes
# from a weak gate that drives a long wire, which the global routes gave too
# little capacitance: such a driver gets a buffer beside it that drives the
# wire. An SRAM input whose slew is over the macro limit gets the same
# buffer on the stage that slows it, and so does the driver of a
# standard-cell pin near the slew limit of its library. Hold misses below the margin get a
# delay cell on their load pin, as at global route. Only the new cells
# move: every other cell is locked while the new ones are legalized. The
# nets whose pins changed lose their wires and are routed again, with the
# antenna rounds of the detailed route stage.
#
# repair_timing cannot serve here: with the extracted parasitics and the
# incremental global route it stopped with RSZ-0074 (no global route tree
# for a net) on run route-s2's routed database.

source [file join [file dirname [info script]] route.tcl]
source [file join [file dirname [info script]] hold_fix.tcl]

# The parasitics of a saved database at each corner, extracted by
# extract_db.tcl in an OpenROAD session of its own, which leaves this
# session's wires untouched
set ::extract_db_script [file normalize [file join [file dirname [info script]] extract_db.tcl]]
proc extract_saved {odb prefix} {
    set ::env(EXTRACT_DB)     $odb
    set ::env(EXTRACT_PREFIX) $prefix
    exec openroad -no_init -threads [ord::thread_count] -exit $::extract_db_script >@ stdout 2>@ stderr
}

# A miss at any corner: setup or hold below 0, or an SRAM input over its
# slew bound
proc timing_missed {} {
    foreach corner $::env(CORNERS) {
        if {[sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0} {
            return 1
        }
    }
    if {[llength [slow_macro_inputs $::env(TIMING_ECO_MACRO_SLEW)]] > 0} {
        return 1
    }
    return [expr {[llength [slow_signal_pins 0.0]] > 0}]
}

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

proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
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
                set out_slew [pin_slew $pin]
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

# ----------------------------------------------------------------------------
# Slew at the SRAM inputs
# ----------------------------------------------------------------------------

# Signal inputs of the macros (the SRAMs), with their slew over the limit
proc slow_macro_inputs {limit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set pin  [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [pin_slew $pin]
            if {$slew > $limit} {
                lappend found [list $pin $slew]
            }
        }
    }
    return $found
}

# The stage to buffer for each macro input over the limit. Run route-s5's
# one miss, lane 2's coherent SRAM A_DIN[2] at 0.598 ns, came from a
# sg13g2_o21ai_1 two gates back that drove 0.12 pF with 1.8 ns of slew,
# into the sg13g2_nor2_1 that drives the pin. So the walk goes back from
# the pin along each gate's input of the largest slew while that slew is
# over TIMING_ECO_STAGE_SLEW, and takes every driver on the way whose output
# slew is over it on a net whose pins span more than span; the pin's own
# driver, when the walk finds none. The walk stops at a register or clock
# gate, whose output slew follows its clock. The entries are those of
# slow_wire_stages.
proc macro_slew_stages {limit span} {
    set stages [dict create]
    foreach miss [slow_macro_inputs $limit] {
        lassign $miss macro_pin macro_slew
        set found {}
        set first ""
        set load $macro_pin
        for {set depth 0} {$depth < 8} {incr depth} {
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"] 0]
            if {$driver eq ""} {
                break
            }
            set iterm  [sta::sta_to_db_pin $driver]
            set net    [$iterm getNet]
            set slew   [pin_slew $driver]
            set wire   [net_span $net]
            set master [[$iterm getInst] getMaster]
            set entry  [list $driver $net 0.0 $wire $slew]
            if {$first eq ""} {
                set first $entry
            }
            if {$slew > $::env(TIMING_ECO_STAGE_SLEW) && $wire > $span && [$net getSigType] eq "SIGNAL"
                && ![regexp {_buf_(4|8|16)$} [$master getName]]} {
                dict set stages [get_full_name $driver] $entry
                lappend found [get_full_name $driver]
            }
            # A register's output slew does not follow its inputs' slews
            if {[regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]} {
                break
            }
            set worst ""
            set worst_slew 0.0
            foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
                set input_slew [pin_slew $input]
                if {$input_slew > $worst_slew} {
                    set worst $input
                    set worst_slew $input_slew
                }
            }
            if {$worst eq "" || $worst_slew <= $::env(TIMING_ECO_STAGE_SLEW)} {
                break
            }
            set load $worst
        }
        if {[llength $found] == 0 && $first ne ""} {
            dict set stages [get_full_name [lindex $first 0]] $first
            lappend found [get_full_name [lindex $first 0]]
        }
        puts [format "Macro input slew: %s %.3f ns, buffered at %s" [get_full_name $macro_pin] $macro_slew $found]
    }
    return $stages
}

# ----------------------------------------------------------------------------
# Slew limits of the standard cells
# ----------------------------------------------------------------------------

# Pins of standard cells whose slew at any corner lies less than margin (ns)
# inside the limit of their library, as a list of {pin limit slew slack},
# worst first. Pad pins are left out, since they drive the board load, and
# so are the SRAM inputs, which have the tighter bound TIMING_ECO_MACRO_SLEW
# of their own. The report lists the pins in order of slack: a list that is
# cut off inside the margin, or a table line that does not parse, stops the
# stage.
proc slow_signal_pins {margin} {
    set count 5000
    sta::redirect_string_begin
    report_check_types -max_slew -max_count $count -digits 4
    set text [sta::redirect_string_end]
    set found {}
    set rows 0
    set last ""
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line in {"" "max slew"} || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit slew slack]} {
            utl::error FLW 632 "Slew report: a line that does not parse: $line"
        }
        incr rows
        set last $slack
        if {$slack >= $margin} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 633 "Slew report: no pin $name"
        }
        if {[$pin is_top_level_port]} {
            continue
        }
        if {![string match CORE* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getType]]} {
            continue
        }
        lappend found [list $pin $limit $slew $slack]
    }
    if {$rows == 0} {
        utl::error FLW 634 "Slew report: no pin with a slew limit"
    }
    if {$rows >= $count && $last < $margin} {
        utl::error FLW 635 "Slew report: $count pins listed, the last still within $margin ns of its limit"
    }
    return $found
}

# The driver to buffer for each standard-cell pin near its slew limit: the
# pin itself when it drives, else the driver of its net. The entries are
# those of slow_wire_stages. A net that reaches a port or is not a signal
# net, or whose driver is a buffer of four or more drives, is reported and
# left.
proc signal_slew_stages {margin} {
    set stages [dict create]
    foreach miss [slow_signal_pins $margin] {
        lassign $miss pin limit slew slack
        if {[sta::pin_direction $pin] eq "output"} {
            set driver $pin
        } else {
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        }
        if {$driver eq ""} {
            puts [format "Signal slew: %s %.3f ns (limit %.3f ns) left, its net has no cell driver" \
                      [get_full_name $pin] $slew $limit]
            continue
        }
        set iterm  [sta::sta_to_db_pin $driver]
        set net    [$iterm getNet]
        set master [[$iterm getInst] getMaster]
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0
            || ![string match CORE* [$master getType]] || [regexp {_buf_(4|8|16)$} [$master getName]]} {
            puts [format "Signal slew: %s %.3f ns (limit %.3f ns) left, driven by %s (%s)" \
                      [get_full_name $pin] $slew $limit [get_full_name $driver] [$master getName]]
            continue
        }
        set wire [net_span $net]
        dict set stages [get_full_name $driver] [list $driver $net 0.0 $wire [pin_slew $driver]]
        puts [format "Signal slew: %s %.3f ns (limit %.3f ns), buffered at %s (%s, %.1f um of pin span)" \
                  [get_full_name $pin] $slew $limit [get_full_name $driver] [$master getName] $wire]
    }
    return $stages
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A buffer beside each driver takes over all of its loads, so that the gate
# drives a short wire and the buffer the long one. Buffers are numbered
# across the session's calls.
set ::wire_buffer_count 0
proc buffer_stages {stages cell prefix} {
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
        set index [incr ::wire_buffer_count]
        insert_buffer -buffer_cell $cell -load_pins $loads \
            -location [list [microns $x] [microns $y]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        puts [format "Wire buffer: %s took %.3f ns (slew %.3f ns) on %.1f um of pin span, %d loads: %s" \
                  $name $delay $slew $wire [llength $loads] $cell]
    }
    puts "Wire buffer: [dict size $stages] stages, $added buffers"
    return $added
}

# One round of mending on the routed database: the misses, the edits, their
# legalization and the route of the nets that they touched. Returns 0 with
# nothing to mend, and leaves the database as it was. New cells are named
# by the prefixes wire_prefix (buffers) and hold_prefix (delay cells); the
# round's reports go to REPORTS_DIR under report_stem.
proc mend_timing {wire_prefix hold_prefix report_stem} {
    set block [ord::get_db_block]

    # Misses in both modes' paths: the shift paths count, as in the hold repair
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold_misses [llength [hold_fix_endpoints $::env(TIMING_ECO_HOLD_MARGIN)]]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set setup_wns [sta::worst_slack -max]
    report_worst_setup_stages $::env(SETUP_SLACK_MARGIN)
    set slew_misses [llength [slow_macro_inputs $::env(TIMING_ECO_MACRO_SLEW)]]
    set signal_slew_misses [llength [slow_signal_pins $::env(TIMING_ECO_SIGNAL_SLEW_MARGIN)]]
    puts [format "Routed: %d endpoints below %.3f ns of hold, setup WNS %.3f ns, %d macro inputs over %.3f ns of slew" \
        $hold_misses $::env(TIMING_ECO_HOLD_MARGIN) $setup_wns $slew_misses $::env(TIMING_ECO_MACRO_SLEW)]
    puts [format "Routed: %d standard-cell pins less than %.3f ns inside their slew limit" \
        $signal_slew_misses $::env(TIMING_ECO_SIGNAL_SLEW_MARGIN)]

    if {$hold_misses == 0 && $setup_wns >= $::env(SETUP_SLACK_MARGIN) && $slew_misses == 0
        && $signal_slew_misses == 0} {
        puts "Timing ECO: nothing to mend"
        return 0
    }

    # The cells' masters before the edits
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    remove_fillers
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental

    # The legalizer must be set up before insert_buffer places a cell
    detailed_placement

    set stages [dict create]
    if {$setup_wns < $::env(SETUP_SLACK_MARGIN)} {
        set stages [slow_wire_stages $::env(SETUP_SLACK_MARGIN) $::env(TIMING_ECO_STAGE_DELAY) \
                        $::env(TIMING_ECO_SPAN) $::env(TIMING_ECO_PATHS)]
    }
    set stages [dict merge $stages [macro_slew_stages $::env(TIMING_ECO_MACRO_SLEW) $::env(TIMING_ECO_SPAN)]]
    set stages [dict merge $stages [signal_slew_stages $::env(TIMING_ECO_SIGNAL_SLEW_MARGIN)]]
    set wire_buffers [buffer_stages $stages $::env(TIMING_ECO_BUFFER) $wire_prefix]

    # The longer delay cell goes wherever setup allows it, and the shorter one
    # elsewhere. On route-s3's routed database one sg13g2_dlygate4sd1_1 ahead
    # of an SRAM data input left its hold at -0.064 ns from -0.067 ns, since
    # the sharper slew at the pin raised the macro's hold time.
    unset_case_analysis [get_ports {scan_en test_mode}]
    set delay_cells [repair_hold_leftovers $hold_prefix $::env(TIMING_ECO_HOLD_MARGIN) $::env(TIMING_ECO_HOLD_CELL) \
                         $::env(TIMING_ECO_HOLD_CELL_DELAY) $::env(SETUP_SLACK_MARGIN)]
    incr delay_cells [repair_hold_leftovers $hold_prefix $::env(TIMING_ECO_HOLD_MARGIN) $::env(HOLD_FIX_CELL) \
                          $::env(HOLD_FIX_CELL_DELAY) $::env(SETUP_SLACK_MARGIN)]
    set_case_analysis 0 [get_ports {scan_en test_mode}]

    # New cells and cells of another size may move; the rest stay locked
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

    # Every net on a pin of a changed cell loses its wires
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

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${report_stem}_congestion.rpt

    place_fill
    check_placement -verbose

    detailed_route_with_antennas $::env(REPORTS_DIR)/${report_stem}_drc.rpt $::env(DRT_ANTENNA_ITERATIONS) \
        $::env(REPORTS_DIR)/${report_stem}_antennas.log
    global_connect

    if {![design_is_routed]} {
        utl::error FLW 631 "The design has unrouted nets after the timing ECO."
    }
    return 1
}
