# ============================================================================
# shift_hold_fix.tcl: hold of the scan paths in shift mode, at global route
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# The stages time func mode, where the three clocks are asynchronous and
# the paths between them keep no hold check. In shift the tester's one
# clock puts them in phase, so a chain that passes from one clock's
# registers to another's, or starts from scan_in on a register of smp_clk
# or spi_sclk, has hold checks that only shift mode shows (scan_in[3] into
# the sample FIFO at -0.269 ns, fast corner, run route-s2). This session
# times shift mode alone at the fast corner, where hold binds, and puts a
# delay cell ahead of each scan input or lockup latch input that misses,
# and of each D input that an input port reaches with the tester's timing.
# Other endpoints are func mode's too and are left to its repair.
source [file join [file dirname [info script]] hold_fix.tcl]
set ::env(CORNERS)       fast
set ::env(TREE_SDC_FILE) $::env(SHIFT_SDC_FILE)
open_tree_stage 5_1_grt.odb
set_dont_use $::env(DONT_USE_CELLS)

if {![grt::have_routes]} {
    utl::error FLW 631 "5_1_grt.odb holds no global routes."
}
estimate_parasitics -global_routing
report_corners "Shift mode on the final global routes"

# A scan input, or the input of a lockup latch, which carries the chain; or
# a D input whose worst hold path starts at an input port. The sample inputs
# and spi_mosi reach the sample FIFO and the SPI shift register so, and in
# shift the tester changes them at the clock edge (192 and 4 misses at the
# fast corner in run route-s2). Those ports keep their hold checks. The
# session sees shift mode only; in func the ports' budgets (10 ns of input
# delay in the 24.437 ns period of smp_clk, and 20 ns after the falling edge
# of the 50 ns period of spi_sclk) leave room for a delay cell, which
# sign-off's func timing then confirms.
proc scan_path_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return 0
    }
    set name   [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dll* $master])} {
        return 1
    }
    if {$name ne "D"} {
        return 0
    }
    foreach path_end [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set start [sta::get_property $path_end startpoint]
        return [expr {[$start is_top_level_port]}]
    }
    return 0
}

# The legalizer is readied before insert_buffer places its first cell, or
# insert_buffer stops with a floating-point exception in it
route_changes 5_1_congestion_shift.rpt

# A shift path has 50 ns of period, so the setup check of the pin, in this
# mode, is only a guard
for {set round 1} {$round <= $::env(HOLD_FIX_ROUNDS)} {incr round} {
    set delay_cells [repair_hold_leftovers shift_hold_fix $::env(GRT_HOLD_SLACK_MARGIN) $::env(SHIFT_HOLD_FIX_CELL) \
                         $::env(SHIFT_HOLD_FIX_DELAY) $::env(SETUP_SLACK_MARGIN) scan_path_pin]
    if {$delay_cells == 0} {
        break
    }
    route_changes 5_1_congestion_shift.rpt
    report_corners "Shift mode after hold fix round $round"
}

check_placement -verbose
global_connect
write_guides $::env(RESULTS_DIR)/route.guide
save_stage 5_1_grt.odb
