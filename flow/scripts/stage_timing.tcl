# ============================================================================
# stage_timing.tcl: a stage's timing at one corner alone
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

# With both corners in one session the generated mp_clk takes its latency
# from both, which shows record port misses of about 1 ns in setup and 2 ns
# in hold that neither corner has. Each corner therefore gets its own
# session here.
set corner $::env(TIMING_CORNER)
set stage  $::env(TIMING_STAGE)
set ::env(CORNERS) $corner

open_tree_stage $::env(TIMING_ODB)

# Wires as the stage left them: placed, its own global routes, or extracted
switch $::env(TIMING_PARASITICS) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            utl::error FLW 611 "$::env(TIMING_ODB) holds no global routes."
        }
        estimate_parasitics -global_routing
    }
    spef {
        read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
    }
}

set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set limit [expr {$check eq "setup" ? "-max" : "-min"}]
set path  $::env(REPORTS_DIR)/${stage}_${corner}.rpt
set file  [open $path w]
puts $file "Timing after $stage at the $corner corner alone, $::env(TIMING_PARASITICS) parasitics"
puts $file [format "%-6s %10s %12s" check "WNS (ns)" "TNS (ns)"]
foreach {name flag} {setup -max hold -min} {
    puts $file [format "%-6s %10.3f %12.3f" $name [sta::worst_slack $flag] [sta::total_negative_slack $flag]]
}
close $file
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -format end >> $path
report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -digits 3 >> $path
puts "Timing report: $path"
