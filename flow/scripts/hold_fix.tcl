# ============================================================================
# hold_fix.tcl: delay cells ahead of the hold misses that repair leaves
# ============================================================================

# repair_timing -hold buffers a driver for all of its hold-violating loads
# and refuses where the driver's own setup slack is short. A flop whose Q
# feeds a setup-critical path and, directly, the next flop's scan input is
# left so (RSZ-0064). A delay cell on the violating load pin alone delays
# that load only. It goes in where the pin's setup slack at every corner
# stays above the setup margin plus the cell's slow delay, one cell per
# pin.
#
# The caller has loaded every corner, released scan_en and test_mode and
# estimated parasitics; new cells are placed beside their load pin and
# legalized by the caller.

# Cells are named by the stage's prefix and numbered across its rounds
set ::hold_fix_count 0

proc hold_fix_endpoints {margin} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        # Output ports have their budget from the tester or the board
        if {[$pin is_top_level_port]} {
            continue
        }
        lappend pins [list $pin [sta::time_sta_ui [$path_end slack]]]
    }
    return $pins
}

proc hold_fix_setup_slack {pin} {
    set worst 1e30
    foreach path_end [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

# accept, when given, is a command that takes an endpoint pin and returns
# whether the stage may delay it
proc repair_hold_leftovers {prefix margin cell delay setup_margin {accept ""}} {
    set misses [hold_fix_endpoints $margin]
    set added 0
    foreach miss $misses {
        lassign $miss pin slack
        set name  [get_full_name $pin]
        if {$accept ne "" && ![{*}$accept $pin]} {
            puts [format "Hold fix: %s %.3f ns, left to the other mode's repair" $name $slack]
            continue
        }
        set setup [hold_fix_setup_slack $pin]
        if {$setup < $setup_margin + $delay} {
            puts [format "Hold fix: %s %.3f ns, setup slack %.3f ns too short" $name $slack $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            puts "Hold fix: $name is no instance pin"
            continue
        }
        lassign [$iterm getAvgXY] -> x y
        incr added
        set index [incr ::hold_fix_count]
        insert_buffer -buffer_cell $cell -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        puts [format "Hold fix: %s %.3f ns, setup slack %.3f ns: %s" $name $slack $setup $cell]
    }
    puts "Hold fix: [llength $misses] endpoints below $margin ns, $added delay cells"
    return $added
}

# Legal placement and incremental routes for the cells that a session added
# or resized, and the parasitics of the new routes. The legalization also
# readies the legalizer, without which insert_buffer stops with a
# floating-point exception when it places its first cell.
proc route_changes {congestion_report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$congestion_report
    estimate_parasitics -global_routing
}
