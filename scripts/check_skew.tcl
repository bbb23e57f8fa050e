# ============================================================================
# check_skew.tcl: core clock arrival spread at one corner
# ============================================================================

source $::env(FLOW_VARS)

set database $::env(SKEW_DB)
set corner   $::env(SKEW_CORNER)
set limit    $::env(SKEW_LIMIT)

if {![file exists $database]} {
    puts "FAIL  check-skew     $database does not exist"
    exit 1
}

# One corner in the session, under its own name, which the flow's wire
# parasitics take their values by
set ::env(CORNERS) $corner
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# The core side of the clk pad is the root of the tree
set root ""
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm p2c]
    if {$core_pin ne "NULL"} {
        set root [$core_pin getNet]
    }
}
if {$root eq "" || $root eq "NULL"} {
    puts "FAIL  check-skew     the clk pad drives no core net"
    exit 1
}

# Every register clock pin of clk, the SRAMs' A_CLK among them, and the
# SRAMs' other clock pins. The tree is built only once the root net drives
# none of them directly.
read_sdc $::env(SDC_FILE)
set sinks [all_registers -clock clk -clock_pins]
foreach macro [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro] {
        if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
}

set direct 0
foreach pin $sinks {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $root} {
        incr direct
    }
}
if {$direct > 0} {
    puts "FAIL  check-skew     $corner: the clk pad drives $direct of [llength $sinks] sinks directly,\
so the tree is not built and its skew is not judged"
    exit 1
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Clocks are propagated whatever the SDC says once a tree exists. Derates
# are removed, so the spread is the tree's own and not on-chip variation.
set_propagated_clock [all_clocks]
unset_timing_derate
source $::env(FLOW_RC_TCL)

set spef_variable SKEW_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    read_spef $::env($spef_variable)
    set parasitics "SPEF $::env($spef_variable)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Arrival spread
# ----------------------------------------------------------------------------

# A sink behind an odd number of inverters is clocked by the falling edge
# of clk, whose arrival counts from half a period
proc inverted {net} {
    if {[dict exists $::inverted_net [$net getName]]} {
        return [dict get $::inverted_net [$net getName]]
    }
    set start [$net getName]
    set parity 0
    while {$net ne $::root} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set parity [expr {!$parity}]
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "net [$net getName] is driven by $master inside the clock tree"
        }
    }
    dict set ::inverted_net $start $parity
    return $parity
}

set inverted_net [dict create]
set half_period  [expr {[get_property [get_clocks clk] period] / 2.0}]
set earliest ""
set latest   ""
set missing  0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr missing
        continue
    }
    if {[catch {inverted [[sta::sta_to_db_pin $pin] getNet]} parity]} {
        puts "FAIL  check-skew     $corner: $parity"
        exit 1
    }
    set latency [expr {$arrival - ($parity ? $half_period : 0.0)}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
        set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
        set latest [list $latency [get_full_name $pin]]
    }
}
if {$missing > 0 || $earliest eq ""} {
    puts "FAIL  check-skew     $corner: $missing of [llength $sinks] sinks have no clock arrival"
    exit 1
}

set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "  %s corner, %s, %d sinks" $corner $parasitics [llength $sinks]]
puts [format "  earliest  %.3f ns  %s" {*}$earliest]
puts [format "  latest    %.3f ns  %s" {*}$latest]
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "%s  check-skew     %s: clk arrival spread %.3f ns, limit %.3f ns" $verdict $corner $spread $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
