# ============================================================================
# open.tcl: libraries, database and constraints of a flow stage
# ============================================================================

source $::env(FLOW_VARS)

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_physical_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc open_stage {odb} {
    read_libraries
    read_db $::env(RESULTS_DIR)/$odb
    read_sdc $::env(SDC_FILE)
    source $::env(FLOW_RC_TCL)
}

# Once the tree is built, the constraints propagate the clocks
proc open_tree_stage {odb} {
    set ::clock_tree_built 1
    read_libraries
    read_db $::env(RESULTS_DIR)/$odb
    read_sdc $::env(TREE_SDC_FILE)
    source $::env(FLOW_RC_TCL)
}

proc save_stage {odb} {
    write_db $::env(RESULTS_DIR)/$odb
}

# Worst and total slack of setup and hold at each corner of the session
proc report_corners {title} {
    puts $title
    puts [format "  %-6s %10s %14s %10s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $::env(CORNERS) {
        puts [format "  %-6s %10.3f %14.3f %10.3f %14.3f" $corner \
            [sta::worst_slack -max -scene $corner] \
            [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] \
            [sta::total_negative_slack -min -scene $corner]]
    }
}

# Stage timing file: setup at the slow corner and hold at the fast one
# decide, and the other two are listed for reference. With both corners in
# one session the generated mp_clk takes its latency from both, so the
# record port group is listed apart and judged in a session of one corner.
proc write_timing_report {stage} {
    set path $::env(REPORTS_DIR)/${stage}_timing.rpt
    set file [open $path w]
    puts $file "Timing after $stage, func mode"
    puts $file [format "%-6s %-6s %10s %12s" check corner "WNS (ns)" "TNS (ns)"]
    foreach {check corner} {setup slow hold fast setup fast hold slow} {
        set limit [expr {$check eq "setup" ? "-max" : "-min"}]
        puts $file [format "%-6s %-6s %10.3f %12.3f" $check $corner \
            [sta::worst_slack $limit -scene $corner] [sta::total_negative_slack $limit -scene $corner]]
    }
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 1 -format end >> $path
    report_checks -path_delay min -scenes fast -group_path_count 1 -format end >> $path
    puts "Timing report: $path"
    report_corners "Timing after $stage"
}

# Insertion delay and skew of the clocks at each corner. This OpenSTA's
# report_clock_skew fails when given -clocks, so it reports them all. Both
# reports count the SRAMs and the clock gates, so the spread of the late
# arrivals at the rising-edge flip-flops alone follows.
proc report_clock_trees {} {
    foreach corner $::env(CORNERS) {
        puts "Clock trees at the $corner corner"
        report_clock_latency -clocks {clk smp_clk spi_sclk} -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
    }

    puts "Register clock arrivals, late"
    foreach clock {clk smp_clk spi_sclk} {
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_memory]} {
                continue
            }
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
        set arrivals [lsort -real -index 0 $arrivals]
        set count    [llength $arrivals]
        puts [format "  %-8s %6d flip-flops  min %.3f  1%% %.3f  median %.3f  99%% %.3f  max %.3f ns" \
            $clock $count [lindex $arrivals 0 0] [lindex $arrivals [expr {$count / 100}] 0] \
            [lindex $arrivals [expr {$count / 2}] 0] [lindex $arrivals [expr {$count - 1 - $count / 100}] 0] \
            [lindex $arrivals end 0]]
        puts "           earliest [lindex $arrivals 0 1], latest [lindex $arrivals end 1]"
    }
}

# Setup repair in rounds of a bounded number of moves. It stops when a round
# improves neither the worst nor the total slack (a met design too), or after
# the given number of rounds, because a netlist that misses by nanoseconds
# keeps one unbounded repair on its worst paths for hours. Past its move
# limit a round still makes one move on each remaining endpoint of its share.
# The bound counts rounds, not minutes, so that a slower or busier machine
# builds the same netlist.
proc repair_setup_rounds {rounds} {
    set start [clock seconds]
    set round 0
    while {$round < $rounds} {
        set wns_before  [sta::worst_slack -max]
        set tns_before  [sta::total_negative_slack -max]
        set round_start [clock seconds]

        repair_timing -setup \
            -setup_margin   $::env(SETUP_SLACK_MARGIN) \
            -repair_tns     $::env(TNS_END_PERCENT) \
            -max_passes     $::env(REPAIR_PASSES) \
            -max_iterations $::env(REPAIR_ITERATIONS) \
            -skip_last_gasp \
            -verbose

        incr round
        set wns [sta::worst_slack -max]
        set tns [sta::total_negative_slack -max]
        puts [format "Setup round %d: WNS %.3f -> %.3f ns, TNS %.1f -> %.1f ns, %d s" \
            $round $wns_before $wns $tns_before $tns [expr {[clock seconds] - $round_start}]]
        if {$wns <= $wns_before + 0.001 && $tns <= $tns_before + 0.1} {
            break
        }
    }
    puts [format "Setup repair: %d rounds in %d s" $round [expr {[clock seconds] - $start}]]
}

# The repair sessions hold both corners, and mp_clk then takes its latency
# from both, which shows record port misses of about 1 ns in setup and 2 ns
# in hold that neither corner has. Repair cannot mend them and would spend
# its passes there, so the record port outputs are left out of the repair
# sessions. They are judged one corner at a time (make stage-timing).
proc exclude_record_port {} {
    set_false_path -to [get_ports {mp_data* mp_valid mp_epoch}]
}

# The functional constraints hold scan_en and test_mode constant, which
# leaves the shift paths of the scan chains untimed. Hold repair releases
# both, so it mends the shift paths too. Both corners are loaded, so hold
# is met at the slow corner as well as at the fast one.
proc repair_hold_with_scan {} {
    set start [clock seconds]
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_timing -hold \
        -setup_margin       $::env(SETUP_SLACK_MARGIN) \
        -hold_margin        $::env(HOLD_SLACK_MARGIN) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
        -verbose
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts [format "Hold repair: %d s" [expr {[clock seconds] - $start}]]
}

# Worst hold path of each group at each corner, and the worst setup paths
proc report_worst_paths {title} {
    puts $title
    foreach corner $::env(CORNERS) {
        report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
    }
    report_checks -path_delay max -group_path_count 1 -format end
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
