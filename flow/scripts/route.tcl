# ============================================================================
# route.tcl: detailed routing with antenna repair rounds
# ============================================================================

# A one-site fill cell with no cell on either side (between a keep-out and
# the end of a row) leaves a pSD island under the kit's minimum area: 17
# pSD.k markers in run route-s3, each at a pair of such cells. Those cells
# are taken out again, and their sites stay empty.
proc place_fill {} {
    filler_placement $::env(FILL_CELLS)
    set block [ord::get_db_block]
    set left_edges  [dict create]
    set right_edges [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set left_edges  "[$box yMin] [$box xMin]" 1
        dict set right_edges "[$box yMin] [$box xMax]" 1
    }
    set removed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" || [$master getWidth] != [[$master getSite] getWidth]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $right_edges "[$box yMin] [$box xMin]"]
            && ![dict exists $left_edges "[$box yMin] [$box xMax]"]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Fill: $removed one-site fill cells without a neighbour taken out"
}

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
        place_fill
        check_placement -verbose
        detailed_route {*}$route_options
        incr round
    }
    check_antennas -report_file $antenna_report
}
