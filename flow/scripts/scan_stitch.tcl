# ============================================================================
# scan_stitch.tcl: four balanced scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_1_place_gp.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc driver {net} {
    return [$net getFirstOutput]
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates, with the edge that clocks it. Registers share few clock
# nets, so each net is traced once.
set ::clock_of_net [dict create]

proc clock_domain {iterm} {
    set start [[$iterm getNet] getName]
    if {[dict exists $::clock_of_net $start]} {
        return [dict get $::clock_of_net $start]
    }
    set domain [trace_clock $iterm]
    dict set ::clock_of_net $start $domain
    return $domain
}

proc trace_clock {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "NULL"} {
            break
        }
        set inst   [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            set port [lindex [[[$inst findITerm pad] getNet] getBTerms] 0]
            return [list [$port getName] [expr {$inverted ? "fall" : "rise"}]]
        } elseif {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    utl::error FLW 401 "Register [[$iterm getInst] getName] has no clock from a clock pad."
}

# The core side of a pad, made a net when it has none
proc pad_net {block port pin} {
    set bterm [$block findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match PAD* [[$pad getMaster] getType]]} {
            set core_pin [$pad findITerm $pin]
            if {[$core_pin getNet] eq "NULL"} {
                $core_pin connect [odb::dbNet_create $block [string map {[ _ ] {}} $port]_core]
            }
            return $core_pin
        }
    }
    utl::error FLW 402 "Port $port has no pad cell."
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers in a serpentine over bands of the given height, so that each
# register's successor is a near neighbour
proc serpentine {registers band} {
    set keyed {}
    foreach register $registers {
        lassign [location $register] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $register]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# ----------------------------------------------------------------------------
# Registers by clock domain
# ----------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend registers $inst
    }
}

set domains   [dict create]
set domain_of [dict create]
foreach register $registers {
    set domain [clock_domain [$register findITerm CLK]]
    dict lappend domains $domain $register
    dict set domain_of [$register getName] $domain
}
# A synchronizer's first stage must feed its second stage and nothing else,
# so the second stage follows it in the chain and the pair is ordered as one
# register. Left to the order by location, a first stage was followed by a
# lockup latch (crossings, sign-off run of route-s2).
set second_of [dict create]
foreach register $registers {
    if {![string match *sync_stage1* [$register getName]]} {
        continue
    }
    set net [[$register findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set next [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && $next ne $register && [$next findITerm SCD] ne "NULL"
            && [dict get $domain_of [$next getName]] eq [dict get $domain_of [$register getName]]} {
            dict set second_of $register $next
        }
    }
}
set seconds [dict create]
dict for {first second} $second_of {
    dict set seconds $second 1
}
dict for {domain members} $domains {
    dict set domains $domain [lmap register $members {
        if {[dict exists $seconds $register]} continue
        set register
    }]
}
puts "Synchronizer pairs kept together: [dict size $second_of]"

# Each first stage takes its second stage after it
proc with_second_stages {order} {
    global second_of
    set result {}
    foreach register $order {
        lappend result $register
        if {[dict exists $second_of $register]} {
            lappend result [dict get $second_of $register]
        }
    }
    return $result
}

puts "Scan registers by clock"
dict for {domain members} $domains {
    puts [format "  %-12s %-4s %6d" {*}$domain [llength $members]]
}

# The smp_clk and spi_sclk registers head one chain each, and the record
# port's falling-edge registers head a third, so that they feed rising-edge
# registers of clk. The rest of the clk registers fill up the chains.
set band [dbu 20]
set heads {}
foreach port {smp_clk spi_sclk} {
    set members {}
    foreach edge {fall rise} {
        if {[dict exists $domains [list $port $edge]]} {
            lappend members {*}[with_second_stages [serpentine [dict get $domains [list $port $edge]] $band]]
        }
    }
    if {[llength $members] > 0} {
        lappend heads $members
    }
}
if {[dict exists $domains {clk fall}]} {
    lappend heads [with_second_stages [serpentine [dict get $domains {clk fall}] $band]]
}

set fill {}
dict for {domain members} $domains {
    if {$domain eq {clk rise}} {
        set fill $members
    } elseif {[lindex $domain 0] ni {clk smp_clk spi_sclk}} {
        utl::error FLW 403 "Registers clocked from [lindex $domain 0] have no place in the chains."
    }
}

set chain_count $::env(SCAN_CHAINS)
if {[llength $heads] >= $chain_count} {
    utl::error FLW 404 "More chain heads than chains."
}

# ----------------------------------------------------------------------------
# Chains by location
# ----------------------------------------------------------------------------

# The clk registers are cut west to east into one strip per chain. Each head
# joins the free strip nearest to it, and each strip is sized so that every
# chain ends up with the same number of registers. A chain runs north
# through the west half of its strip and back south through the east half,
# so that it starts and ends near the scan pads on the south side.
set total [expr {[llength $registers] - [dict size $seconds]}]
set by_x  [lsort -integer -index 1 [lmap register $fill {list $register [lindex [location $register] 0]}]]
set x_min [lindex $by_x 0 1]
set x_max [lindex $by_x end 1]

set free_strips {}
for {set strip 0} {$strip < $chain_count} {incr strip} {
    lappend free_strips $strip
}
set head_of [dict create]
foreach head $heads {
    set centre 0.0
    foreach register $head {
        set centre [expr {$centre + [lindex [location $register] 0]}]
    }
    set centre [expr {$centre / [llength $head]}]
    set best [lindex $free_strips 0]
    foreach strip $free_strips {
        set strip_centre [expr {$x_min + ($strip + 0.5) * ($x_max - $x_min) / $chain_count}]
        set best_centre  [expr {$x_min + ($best + 0.5) * ($x_max - $x_min) / $chain_count}]
        if {abs($strip_centre - $centre) < abs($best_centre - $centre)} {
            set best $strip
        }
    }
    dict set head_of $best $head
    set free_strips [lsearch -all -inline -not -exact $free_strips $best]
}

set chains {}
set taken 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set head [expr {[dict exists $head_of $strip] ? [dict get $head_of $strip] : {}}]
    set size [expr {round(($strip + 1) * $total / double($chain_count))
                    - round($strip * $total / double($chain_count))}]
    set count [expr {$size - [llength [lmap register $head {if {[dict exists $seconds $register]} continue; set register}]]}]
    if {$count < 1} {
        utl::error FLW 405 "Chain $strip has a head of [llength $head] registers, more than its share."
    }
    set members [lmap item [lrange $by_x $taken [expr {$taken + $count - 1}]] {lindex $item 0}]
    incr taken $count

    set middle [expr {([lindex [location [lindex $members 0]] 0] \
                     + [lindex [location [lindex $members end]] 0]) / 2}]
    set west {}
    set east {}
    foreach register $members {
        if {[lindex [location $register] 0] < $middle} {
            lappend west $register
        } else {
            lappend east $register
        }
    }
    set order [with_second_stages [concat [serpentine $west $band] [lreverse [serpentine $east $band]]]]

    # A synchronizer's first stage never ends a chain: the nearest earlier
    # register that is not one takes its place
    set last [expr {[llength $order] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {![string match *sync_stage1* [[lindex $order $i] getName]]} {
            break
        }
    }
    if {$i != $last} {
        set swap  [lindex $order $i]
        set order [lreplace $order $i $i [lindex $order $last]]
        set order [lreplace $order $last $last $swap]
    }

    lappend chains [concat $head $order]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chains take the scan pads from west to east in the order of their strips
proc pads_west_to_east {block ports pin} {
    set keyed [lmap port $ports {
        set iterm [pad_net $block $port $pin]
        list $iterm [lindex [location [$iterm getInst]] 0]
    }]
    return [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
}

set ports_in  {}
set ports_out {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend ports_in  scan_in\[$i\]
    lappend ports_out scan_out\[$i\]
}
set scan_inputs  [pads_west_to_east $block $ports_in p2c]
set scan_outputs [pads_west_to_east $block $ports_out c2p]

proc output_net {block inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block [$inst getName]_scan]
    }
    return [$q getNet]
}

# Where the clock changes, a latch that is open while the launching clock
# is low holds the data for half a cycle, so the next domain's skew cannot
# break hold in shift. The latch's reset is tied off.
set latch_master [$db findMaster $::env(LOCKUP_LATCH)]
set tie_master   [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set tie_pin      [lindex $::env(TIEHI_CELL_AND_PORT) 1]
set latches 0

proc lockup_latch {block register index} {
    global latch_master tie_master tie_pin
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
    set tie   [odb::dbInst_create $block $tie_master scan_lockup_tie_$index]
    set tied  [odb::dbNet_create $block scan_lockup_reset_$index]
    set held  [odb::dbNet_create $block scan_lockup_q_$index]
    [$tie findITerm $tie_pin] connect $tied
    [$latch findITerm RESET_B] connect $tied
    [$latch findITerm D] connect [output_net $block $register]
    [$latch findITerm GATE_N] connect [[$register findITerm CLK] getNet]
    [$latch findITerm Q] connect $held
    foreach cell [list $latch $tie] {
        $cell setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
        $cell setPlacementStatus PLACED
    }
    return $held
}

puts "Scan chains"
set chain_index 0
foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
    set net [$scan_in getNet]
    set previous ""
    set chain_latches 0
    foreach register $chain {
        if {$previous ne ""} {
            set net [output_net $block $previous]
            set from [lindex [dict get $domain_of [$previous getName]] 0]
            set to   [lindex [dict get $domain_of [$register getName]] 0]
            if {$from ne $to} {
                set net [lockup_latch $block $previous $latches]
                incr latches
                incr chain_latches
            }
        }
        [$register findITerm SCD] connect $net
        set previous $register
    }

    # The scan output pad was tied low until now
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[driver $tied] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    $scan_out connect [output_net $block $previous]

    puts [format "  chain %d  %-12s -> %-13s %6d registers  %d lockup latches  first %s  last %s" \
        $chain_index [[$scan_in getInst] getName] [[$scan_out getInst] getName] \
        [llength $chain] $chain_latches [[lindex $chain 0] getName] [$previous getName]]
    incr chain_index
}

# New latches, ties and buffers join the supply nets
global_connect

save_stage 3_2_scan_stitch.odb
