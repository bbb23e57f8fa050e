# ============================================================================
# route.tcl: detailed routing with antenna repair rounds
# ============================================================================

# A diode needs a free site beside the gate, so the fill cells give way
# while the diodes go in and come back after. Each round reroutes the nets
# that changed, until the check is clean or the rounds are spent.
proc detailed_route_with_antennas {drc_report rounds antenna_report} {
    set route_options [list \
        -output_drc  $drc_report \
        -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
        -drc_report_iter_step 5 \
        -verbose 1]

    set start [clock seconds]
    detailed_route {*}$route_options
    puts [format "Detailed route: %d s" [expr {[clock seconds] - $start}]]

    set round 0
    while {[check_antennas] && $round < $rounds} {
        remove_fillers
        repair_antennas -iterations 1 -ratio_margin $::env(GRT_ANTENNA_MARGIN)
        filler_placement $::env(FILL_CELLS)
        check_placement -verbose
        detailed_route {*}$route_options
        incr round
    }
    check_antennas -report_file $antenna_report
}
