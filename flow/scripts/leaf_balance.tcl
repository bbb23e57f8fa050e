# ============================================================================
# leaf_balance.tcl: clk tree balanced node by node on global routes
# ============================================================================

# The tree stage balances whole groups on placement wires. In run route-s3
# those put a sink within 0.15 ns (one sigma) of its routed arrival at the
# slow corner, and the global routes within 0.07 ns, so the fine balance is
# done here. Long clock nets first get a repeater beside their far loads.
# Each round then walks the tree from the root: a node whose sinks arrive
# after the window loses balance buffers from the chain ahead of it, and a
# node whose sinks arrive before it gains as many as its latest sink allows.
#
# The caller has loaded the routes' parasitics and legalized the placement
# once in the session; it legalizes and routes the changes after each call.
# The record port branch is left to record_balance.tcl.

set ::leaf_balance_index  0
set ::leaf_repeater_index 0
set ::leaf_chain_pattern  {^(clock_balance_|leaf_balance_)}

proc leaf_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc leaf_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a net that take the clock further down the tree
proc leaf_tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]
            && [regexp {^sg13g2_(buf|inv|dlygate)|lgcp} [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Balance buffers right ahead of a pin, nearest first, each with no other
# load than the next one (antenna diodes aside)
proc leaf_chain {point} {
    set chain {}
    set net [[sta::sta_to_db_pin [get_pins $point]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"
           && [regexp $::leaf_chain_pattern [[$driver getInst] getName]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(SRAM_DIODE_CELL)} {
                incr loads
            }
        }
        if {$loads != 1} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Delay taken out with the first count buffers of a chain
proc leaf_chain_delay {point chain count} {
    if {$count == 0} {
        return 0.0
    }
    set last [lindex $chain [expr {$count - 1}]]
    return [expr {[leaf_arrival $point] - [leaf_arrival [$last getName]/A]}]
}

# The number of buffers to take out of a chain that brings the middle of
# low and high nearest the target while high ends within the top
proc leaf_trim {point chain low high target top} {
    set best 0
    set best_error [expr {abs(($low + $high) / 2.0 - $target)}]
    for {set count 1} {$count <= [llength $chain]} {incr count} {
        set removed [leaf_chain_delay $point $chain $count]
        set error   [expr {abs(($low + $high) / 2.0 - $removed - $target)}]
        if {$error < $best_error || ($high - [leaf_chain_delay $point $chain $best] > $top)} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# Takes a buffer out of its chain: its loads move to its input net
proc leaf_remove_buffer {inst} {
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

# ----------------------------------------------------------------------------
# Long clock nets
# ----------------------------------------------------------------------------

proc leaf_slew {name} {
    set pin [get_pins $name]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# A clock net whose wire delay to a load exceeds the limit, or whose slew
# at a register or macro clock pin exceeds slew_limit, gets a repeater for
# each cluster of its loads beyond reach of its driver, placed at the
# cluster's centroid. Trunk, record port branch and balance chains are left
# alone. In run route-s4 six clock pins missed the 150 ps slew limit at the
# typical corner, each a configuration register 300 um from the other five
# loads of its clock gate's leaf buffer, with 0.1 ns of wire delay.
proc leaf_split_long_nets {limit reach slew_limit} {
    set block [ord::get_db_block]
    set splits {}
    set slew_nets 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {![string match sg13g2_buf_* [[$source getMaster] getName]]
            || [regexp {^(clock_root|clock_trunk|record_port_|mp_clk_)} [$source getName]]
            || [regexp $::leaf_chain_pattern [$source getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^record_port_} [[$iterm getInst] getName]]
                && [[[$iterm getInst] getMaster] getName] ne $::env(SRAM_DIODE_CELL)} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] < 2} {
            continue
        }
        set start [leaf_arrival [$source getName]/X]
        set worst [tcl::mathfunc::max {*}[lmap iterm $loads {
            expr {[leaf_arrival [leaf_name $iterm]] - $start}
        }]]
        set tree_loads [leaf_tree_loads $net]
        set sink_slew 0.0
        foreach iterm $loads {
            if {[lsearch -exact $tree_loads $iterm] < 0} {
                set sink_slew [expr {max($sink_slew, [leaf_slew [leaf_name $iterm]])}]
            }
        }
        if {$worst <= $limit && $sink_slew <= $slew_limit} {
            continue
        }
        if {$worst <= $limit} {
            incr slew_nets
        }
        lassign [$driver getAvgXY] -> driver_x driver_y
        set far {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] -> x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance > [dbu $reach]} {
                lappend far [list $x $y $iterm $distance]
            }
        }

        # Clusters grow from the farthest load inward
        set far [lsort -integer -decreasing -index 3 $far]
        while {[llength $far] > 0} {
            lassign [lindex $far 0] seed_x seed_y
            set cluster {}
            set rest {}
            foreach item $far {
                lassign $item x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= [dbu $reach]
                    && [llength $cluster] < $::env(CTS_CLUSTER_SIZE)} {
                    lappend cluster $item
                } else {
                    lappend rest $item
                }
            }
            lappend splits $cluster
            set far $rest
        }
    }

    foreach cluster $splits {
        set x 0.0
        set y 0.0
        foreach item $cluster {
            set x [expr {$x + [lindex $item 0]}]
            set y [expr {$y + [lindex $item 1]}]
        }
        set count [llength $cluster]
        set index [incr ::leaf_repeater_index]
        insert_buffer -buffer_cell $::env(CLOCK_GATE_BUFFER) \
            -load_pins [lmap item $cluster {get_pins [leaf_name [lindex $item 2]]}] \
            -location [list [microns [expr {round($x / $count)}]] [microns [expr {round($y / $count)}]]] \
            -buffer_name clock_repeater_$index -net_name clock_repeater_net_$index
    }
    puts "Leaf balance: [llength $splits] repeaters on clock nets with over $limit ns of wire\
          or over $slew_limit ns of slew at a clock pin ($slew_nets nets by their slew alone)"
    return [llength $splits]
}

# ----------------------------------------------------------------------------
# Balance round
# ----------------------------------------------------------------------------

# The tree from a net down, as nodes: each tree cell and each sink pin
# other than a balance buffer, with the balance chain right ahead of it.
# Sinks of the record port and the nodes above them are locked, so that
# the port keeps its balance to mp_clk.
proc leaf_tree {net} {
    set nodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(SRAM_DIODE_CELL)} {
            continue
        }
        if {[regexp $::leaf_chain_pattern [$inst getName]]} {
            lappend nodes {*}[leaf_tree [[$inst findITerm X] getNet]]
            continue
        }
        set name [leaf_name $iterm]
        if {[regexp {^record_port_|^mp_clk_} [$inst getName]] || [string match sg13g2_inv_* $master]} {
            dict set ::leaf_locked $name 1
            lappend nodes $name
            continue
        }
        set output ""
        if {[string match sg13g2_buf_* $master]} {
            set output X
        } elseif {[string match *lgcp* $master]} {
            set output GCLK
        }
        if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
            dict set ::leaf_children $name [leaf_tree [[$inst findITerm $output] getNet]]
        } else {
            dict set ::leaf_children $name {}
            dict set ::leaf_sink $name 1
        }
        lappend nodes $name
    }
    return $nodes
}

# Earliest and latest sink latency below each node, bottom up
proc leaf_range {node} {
    if {[dict exists $::leaf_sink $node]} {
        set latency [get_property [get_pins $node] arrival_max_rise]
        dict set ::leaf_low  $node $latency
        dict set ::leaf_high $node $latency
        return
    }
    set low  1e30
    set high -1e30
    foreach child [dict get $::leaf_children $node] {
        if {[dict exists $::leaf_locked $child]} {
            dict set ::leaf_locked $node 1
            continue
        }
        leaf_range $child
        if {[dict exists $::leaf_locked $child]} {
            dict set ::leaf_locked $node 1
        }
        set low  [expr {min($low,  [dict get $::leaf_low  $child])}]
        set high [expr {max($high, [dict get $::leaf_high $child])}]
    }
    dict set ::leaf_low  $node $low
    dict set ::leaf_high $node $high
}

# Buffers taken out of or put ahead of each node, top down. A node whose
# sinks all fit the window moves as one; otherwise it gains what its
# latest sink allows, and its children are visited.
proc leaf_visit {node shift top window step} {
    set bottom [expr {$top - $window}]
    set target [expr {$top - $window / 2.0}]
    set low  [expr {[dict get $::leaf_low  $node] + $shift}]
    set high [expr {[dict get $::leaf_high $node] + $shift}]
    if {$low > $high} {
        return
    }
    set locked [dict exists $::leaf_locked $node]
    if {$high > $top && !$locked} {
        set chain [leaf_chain $node]
        set count [leaf_trim $node $chain $low $high $target $top]
        if {$count > 0} {
            set removed [leaf_chain_delay $node $chain $count]
            lappend ::leaf_removals {*}[lrange $chain 0 [expr {$count - 1}]]
            set shift [expr {$shift - $removed}]
            set low   [expr {$low - $removed}]
            set high  [expr {$high - $removed}]
        }
    } elseif {$low < $bottom && !$locked} {
        set room [expr {int(floor(($top - $high) / $step + 0.25))}]
        if {$high - $low <= $window} {
            set need  [expr {int(ceil(($bottom - $low) / $step - 0.25))}]
            set count [expr {max($need, min($room, int(round(($target - ($low + $high) / 2.0) / $step))))}]
            if {[dict exists $::leaf_sink $node] || $count <= $room} {
                set count [expr {max(1, $count)}]
            } else {
                set count [expr {max(0, $room)}]
            }
        } else {
            set count [expr {max(0, $room)}]
        }
        if {$count > 0} {
            lappend ::leaf_additions [list $node $count]
            set shift [expr {$shift + $count * $step}]
            set low   [expr {$low + $count * $step}]
            set high  [expr {$high + $count * $step}]
        }
    }
    if {$low >= $bottom && $high <= $top} {
        return
    }
    if {[dict exists $::leaf_sink $node] && $high > $top} {
        incr ::leaf_late
    }
    foreach child [dict get $::leaf_children $node] {
        if {[dict exists $::leaf_low $child]} {
            leaf_visit $child $shift $top $window $step
        }
    }
}

proc leaf_balance {window} {
    set block [ord::get_db_block]

    # The tree below the trunk's root buffer
    set net ""
    foreach inst [$block getInsts] {
        if {[string match clock_root* [$inst getName]]} {
            set net [[$inst findITerm X] getNet]
        }
    }
    set ::leaf_children [dict create]
    set ::leaf_sink     [dict create]
    set ::leaf_locked   [dict create]
    set ::leaf_low      [dict create]
    set ::leaf_high     [dict create]
    set tops [leaf_tree $net]
    foreach node $tops {
        if {![dict exists $::leaf_locked $node]} {
            leaf_range $node
        }
    }

    # Balance buffers measured where they stand
    set steps {}
    foreach inst [$block getInsts] {
        if {[regexp $::leaf_chain_pattern [$inst getName]]} {
            set load [lindex [leaf_tree_loads [[$inst findITerm X] getNet]] 0]
            if {$load ne ""} {
                lappend steps [expr {[leaf_arrival [leaf_name $load]] - [leaf_arrival [$inst getName]/A]}]
            }
        }
    }
    set step [expr {[llength $steps] > 0 ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : 0.1}]

    # The top of the window that needs the fewest new buffers, from the
    # latest sink down in steps of a tenth of the window
    set latencies [lmap node [dict keys $::leaf_sink] {
        if {![dict exists $::leaf_low $node]} continue
        dict get $::leaf_low $node
    }]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest   [tcl::mathfunc::max {*}$latencies]
    set best ""
    for {set top $latest} {$top > $earliest + $window} {set top [expr {$top - $window / 10.0}]} {
        set ::leaf_additions {}
        set ::leaf_removals  {}
        set ::leaf_late 0
        foreach node $tops {
            if {[dict exists $::leaf_low $node]} {
                leaf_visit $node 0.0 $top $window $step
            }
        }
        set added 0
        foreach addition $::leaf_additions {
            incr added [lindex $addition 1]
        }
        # A sink left late costs as much as ten buffers
        set cost [expr {$added + 10 * $::leaf_late}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $top $cost $::leaf_additions $::leaf_removals $::leaf_late $added]
        }
    }
    lassign $best top cost additions removals late added
    puts [format "Leaf balance: sinks %.3f to %.3f ns, window %.3f to %.3f ns, buffer step %.3f ns" \
        $earliest $latest [expr {$top - $window}] $top $step]

    # Every timing decision is taken before any change; buffers go in first
    # and come out after by direct edits
    foreach addition $additions {
        lassign $addition point count
        set pin [sta::sta_to_db_pin [get_pins $point]]
        lassign [$pin getAvgXY] -> x y
        for {set i 0} {$i < $count} {incr i} {
            set index [incr ::leaf_balance_index]
            insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins $point] \
                -location [list [microns $x] [microns $y]] \
                -buffer_name leaf_balance_$index -net_name leaf_balance_net_$index
        }
    }
    foreach inst $removals {
        leaf_remove_buffer $inst
    }
    puts [format "Leaf balance: %d buffers put in ahead of %d nodes, %d taken out, %d sinks late" \
        $added [llength $additions] [llength $removals] $late]
    return [expr {$added + [llength $removals]}]
}
