# ============================================================================
# tree_balance.tcl: the clk tree's groups balanced again on global routes
# ============================================================================

# The tree stage balances each group of registers (the tree below a clock
# gate, the register tree, an SRAM's clock pin) by buffers ahead of its
# entry pin, on placement estimates. On the global routes of run route-s3
# the groups' median arrivals at the slow corner spread from 3.61 to 4.50
# ns, while each group spread 0.05 ns or less inside: the late ones were
# groups in lanes 0 and 1 that the tree stage had given three to six
# balance buffers, and an SRAM clock pin with ten. Here each group whose
# median lies more than the tolerance after the registers' median loses
# balance buffers ahead of its entry, and each that lies more than the
# tolerance before it gains some, at the slow corner on the global routes.
#
# The caller has loaded the routes' parasitics, legalized the placement once
# in the session (insert_buffer needs it) and started an incremental route;
# it legalizes and routes the changes afterwards. The record port's groups
# are left to record_balance.tcl.

source [file join [file dirname [info script]] clock_groups.tcl]

proc tree_arrivals {members} {
    set half [expr {[get_property [get_clocks clk] period] / 2.0}]
    return [lsort -real [lmap member $members {
        lassign $member pin parity
        expr {[get_property $pin arrival_max_rise] - ($parity ? $half : 0.0)}
    }]]
}

# Median of each group, and the median and spread over every sink
proc tree_summary {groups} {
    set medians [dict create]
    set all {}
    dict for {entry members} $groups {
        set arrivals [tree_arrivals $members]
        dict set medians $entry [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    return [list $medians [lindex $all [expr {[llength $all] / 2}]] [lindex $all 0] [lindex $all end]]
}

# The balance buffers in the chain right ahead of an entry pin, nearest first
proc tree_balance_chain {entry} {
    set chain {}
    set net [[sta::sta_to_db_pin [get_pins $entry]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"
           && [regexp {^(clock_balance_|tree_balance_)} [[$driver getInst] getName]]} {
        set inst [$driver getInst]
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Takes a buffer out of its chain: its loads move to its input net
proc tree_remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc tree_balance {step tolerance} {
    set groups [clock_groups]
    lassign [tree_summary $groups] medians target low high
    puts [format "Tree balance: %d groups, sinks %.3f to %.3f ns, median %.3f ns" \
        [dict size $groups] $low $high $target]
    # Every decision is taken before any change, since the timer must not
    # read the design between them; buffers go in first, and come out after
    # by direct edits, which the parasitics of the routes do not follow
    set removals {}
    set additions {}
    dict for {entry median} $medians {
        if {[string match record_port_* $entry]} {
            continue
        }
        if {$median > $target + $tolerance} {
            set chain [tree_balance_chain $entry]
            set count [expr {min([llength $chain], int(floor(($median - $target) / $step + 0.5)))}]
            lappend removals {*}[lrange $chain 0 [expr {$count - 1}]]
        } elseif {$median < $target - $tolerance} {
            set count [expr {int(floor(($target - $median) / $step + 0.5))}]
            if {$count > 0} {
                lappend additions [list $entry $count]
            }
        }
    }
    set added 0
    foreach addition $additions {
        lassign $addition entry count
        set pin [sta::sta_to_db_pin [get_pins $entry]]
        lassign [$pin getAvgXY] -> x y
        for {set i 0} {$i < $count} {incr i} {
            set index [incr ::tree_balance_index]
            insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins $entry] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name tree_balance_$index -net_name tree_balance_net_$index
        }
        incr added $count
    }
    foreach inst $removals {
        tree_remove_buffer $inst
    }
    set removed [llength $removals]
    puts [format "Tree balance: %d balance buffers taken out, %d put in, at %.3f ns each" $removed $added $step]
    return [expr {$removed + $added}]
}

proc tree_report {} {
    lassign [tree_summary [clock_groups]] medians target low high
    set values [lsort -real [dict values $medians]]
    puts [format "Tree balance: sinks %.3f to %.3f ns, median %.3f ns; group medians %.3f to %.3f ns" \
        $low $high $target [lindex $values 0] [lindex $values end]]
}
set ::tree_balance_index 0
