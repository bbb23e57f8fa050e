# ============================================================================
# clock_tree.tcl: clk, smp_clk and spi_sclk trees from the floorplan
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_stage 3_place.odb
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set core  [$block getCoreArea]

# The core side of a pad
proc pad_pin {port pin} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        set pad_pin [[$iterm getInst] findITerm $pin]
        if {$pad_pin ne "NULL"} {
            return $pad_pin
        }
    }
    utl::error FLW 501 "Port $port has no pad with a pin $pin."
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# A clock buffer on a net of its own, placed, with its input on a net. The
# net does not take the buffer's name, since SPEF cannot tell a net's inner
# node net:N from an instance's pin inst:N.
proc clock_buffer {name master x y input} {
    set block  [ord::get_db_block]
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $output
}

# Each falling-edge register gets an inverter of its own, so that the tree
# builder sees every register of clk on one net
repair_clock_inverters

set clk_pad [pad_pin clk p2c]
set clk_net [$clk_pad getNet]

# ----------------------------------------------------------------------------
# Record port sinks
# ----------------------------------------------------------------------------

# The falling-edge port registers stand beside their pads along the east
# edge. Their inverters go beside them.
set record_sinks {}
foreach iterm [$clk_net getITerms] {
    set inverter [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
        continue
    }
    foreach load [[[$inverter findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            $inverter setLocation $x $y
        }
    }
    lappend record_sinks $iterm
}

# The mp_clk divider is the register that drives the mp_clk pad through the
# buffers that placement repair put on the way. It moves beside the pad and
# drives it through one buffer of its own, and the loads inside the core
# through another.
set mp_clk_pin [pad_pin mp_clk c2p]
set path_buffers {}
set driver [[$mp_clk_pin getNet] getFirstOutput]
while {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend path_buffers [get_cells [[$driver getInst] getName]]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
set divider [$driver getInst]
if {[$divider findITerm CLK] eq "NULL"} {
    utl::error FLW 502 "The mp_clk pad is not driven by a register: [$divider getName]."
}

# remove_buffers without an argument strips every buffer in the design
if {[llength $path_buffers] > 0} {
    remove_buffers {*}$path_buffers
}

set mp_clk_y [lindex [location [$mp_clk_pin getInst]] 1]
set east_x [expr {[microns [$core xMax]] - 20.0}]
set moved  [expr {$east_x - [lindex [location $divider] 0]}]
$divider setLocation [dbu $east_x] [dbu $mp_clk_y]

set core_loads {}
foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $mp_clk_pin} {
        lappend core_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [[$mp_clk_pin getInst] getName]/c2p] \
    -location [list $east_x $mp_clk_y] -buffer_name mp_clk_pad_driver -net_name mp_clk_pad_net
if {[llength $core_loads] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $core_loads \
        -location [list $east_x $mp_clk_y] -buffer_name mp_clk_core_driver -net_name mp_clk_core_net
}
lappend record_sinks [$divider findITerm CLK]
puts [format "Record port: %d sinks, divider %s moved %.0f um east" \
    [llength $record_sinks] [$divider getName] $moved]

# The port sinks get a branch of their own after the tree, so they leave the
# clock net while the tree builder runs
foreach iterm $record_sinks {
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------

# The trunk runs from the clk pad in the middle of the north side down the
# central channel to the root buffer at the centre of the core, with a
# buffer every trunk pitch. Each buffer goes on the pad's net, so the first
# one, the root, takes every load, and each next one lies nearer the pad.
lassign [$clk_pad getAvgXY] -> pad_x pad_y
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_length [expr {hypot($centre_x - $pad_x, $centre_y - $pad_y)}]
set trunk_stops  [expr {max(1, int(ceil($trunk_length / [dbu $::env(CLOCK_TRUNK_PITCH)])))}]

for {set stop $trunk_stops} {$stop > 0} {incr stop -1} {
    set fraction [expr {double($stop) / $trunk_stops}]
    set x [microns [expr {round($pad_x + $fraction * ($centre_x - $pad_x))}]]
    set y [microns [expr {round($pad_y + $fraction * ($centre_y - $pad_y))}]]
    set name [expr {$stop == $trunk_stops ? "clock_root" : "clock_trunk"}]
    insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [[$clk_pad getNet] getName] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
}
puts [format "clk trunk: %.0f um from the pad to the core centre, %d buffers of %s" \
    [microns [expr {round($trunk_length)}]] $trunk_stops $::env(CLOCK_TRUNK_BUFFER)]

# ----------------------------------------------------------------------------
# Gated subtrees
# ----------------------------------------------------------------------------

# Items {x y object} in groups of at most size, halved along the longer side
# of their bounding box, each half taking its share of whole groups
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} {
        return [list $items]
    }
    set xs     [lmap item $items {lindex $item 0}]
    set ys     [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items  [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first  [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_groups [lrange $items 0 [expr {$first - 1}]] $size] \
                   [split_groups [lrange $items $first end] $size]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Each clk gate moves to the centroid of its registers and drives them
# through a root buffer beside it, a middle level and a leaf level, every
# net with at most the cluster size of loads. Every gated group has the
# same depth whatever its size, so the groups need little balance after
# the tree. The tree builder then sees each gate as one sink.
set gate_index   0
set gate_count   0
set gate_buffers 0
set gate_moved   {}
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $clk_net} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] -> x y
            lappend sinks [list $x $y $iterm]
        }
    }
    lassign [centroid $sinks] gate_x gate_y
    lassign [[$inst findITerm CLK] getAvgXY] -> old_x old_y
    lappend gate_moved [microns [expr {abs($gate_x - $old_x) + abs($gate_y - $old_y)}]]
    $inst setLocation $gate_x $gate_y

    set index [incr gate_index]
    set gate_root_net [clock_buffer clock_gate_root_$index $::env(CLOCK_GATE_BUFFER) \
        [microns $gate_x] [microns $gate_y] $gated_net]
    incr gate_buffers

    set leaves {}
    foreach group [split_groups $sinks $::env(CTS_CLUSTER_SIZE)] {
        lappend leaves [concat [centroid $group] [list $group]]
    }
    foreach middle [split_groups $leaves $::env(CTS_CLUSTER_SIZE)] {
        lassign [centroid $middle] x y
        set middle_net [clock_buffer clock_gate_middle_[incr gate_buffers] $::env(CLOCK_GATE_BUFFER) \
            [microns $x] [microns $y] $gate_root_net]
        foreach leaf $middle {
            lassign $leaf x y group
            set leaf_net [clock_buffer clock_gate_leaf_[incr gate_buffers] $::env(CLOCK_GATE_BUFFER) \
                [microns $x] [microns $y] $middle_net]
            foreach sink $group {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $leaf_net
            }
        }
    }
    incr gate_count
}
set gate_moved [lsort -real $gate_moved]
puts [format "Gated subtrees: %d clk gates, %d buffers, gates moved a median %.0f um, at most %.0f um" \
    $gate_count $gate_buffers [lindex $gate_moved [expr {[llength $gate_moved] / 2}]] [lindex $gate_moved end]]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# insert_buffer numbers the names that it is given, so the root is found as
# the driver of the pad's former net, which kept the loads
set root_net $clk_net
if {![string match clock_root* [[[$root_net getFirstOutput] getInst] getName]]} {
    utl::error FLW 503 "The clk trunk does not end on its root buffer."
}
# The builder grows the clk tree from the root's net, with the clock gates
# and SRAMs on a tree of their own above the register tree, and the trees
# of smp_clk and spi_sclk. It is given every net that it is to build, so it
# leaves the trunk and the gated subtrees alone. The smp_clk gates keep
# trees of the builder's own. No non-default rule goes on the tree, because
# repair after it stops on the rule's vias (ODB-0445). The builder adds no
# dummy loads, since the balance step below evens out the groups.
set tree_nets [list [$root_net getName]]
foreach port {smp_clk spi_sclk} {
    set net [[pad_pin $port p2c] getNet]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
}
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -buf_list $::env(CTS_BUF_LIST) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -macro_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# The builder can leave a net above the fanout limit (16 loads on the
# spi_sclk root). Its loads are split into groups of the cluster size, each
# behind a buffer of its own, until no clock buffer drives more.
set split_count 0
set oversize {}
foreach net [$block getNets] {
    lappend oversize $net
}
while {[llength $oversize] > 0} {
    set next {}
    foreach net $oversize {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] -> x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} {
            continue
        }
        foreach group [split_groups $loads $::env(CTS_CLUSTER_SIZE)] {
            lassign [centroid $group] x y
            set group_net [clock_buffer clock_split_[incr split_count] $::env(CLOCK_GATE_BUFFER) \
                [microns $x] [microns $y] $net]
            foreach load $group {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $group_net
            }
        }
        lappend next $net
    }
    set oversize $next
}
puts "Fanout splits: $split_count buffers"

# ----------------------------------------------------------------------------
# Record port branch
# ----------------------------------------------------------------------------

# The branch buffer at the middle of the east edge splits into a north and
# a south buffer beside the two halves of the port. Its input starts on the
# root and moves into the tree once the tree is balanced.
set branch_net [clock_buffer record_port_clock $::env(CLOCK_BRANCH_BUFFER) $east_x $mp_clk_y $root_net]
foreach half {north south} {
    set sinks {}
    foreach iterm [lrange $record_sinks 0 end-1] {
        set y [lindex [[$iterm getInst] getLocation] 1]
        if {($y > [dbu $mp_clk_y]) == ($half eq "north")} {
            lappend sinks $iterm
        }
    }
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set y  [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
    set half_net [clock_buffer record_port_$half $::env(CLOCK_BRANCH_BUFFER) $east_x [microns [expr {round($y)}]] $branch_net]
    foreach iterm $sinks {
        $iterm connect $half_net
    }
    puts [format "Record port %s buffer: %d sinks" $half [llength $sinks]]
}

# The divider is clocked on the rising edge and the port registers through
# their inverters on the falling one, so it has a buffer of its own and is
# balanced apart from them
[lindex $record_sinks end] connect [clock_buffer record_port_divider $::env(CTS_ROOT_BUFFER) \
    $east_x $mp_clk_y $branch_net]

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The builder balances the clock gates' inputs and the register tree's top
# buffer only coarsely, so each group of sinks (the register tree, the tree
# below each clock gate, the record port branch and each SRAM clock pin)
# gets buffers ahead of it, beside its entry pin, until its median arrival at the slow corner
# meets the latest group's
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

source [file join [file dirname [info script]] clock_groups.tcl]
set groups [clock_groups]

proc group_median {members} {
    set latencies [lsort -real [lmap member $members {
        lassign $member pin parity
        expr {[get_property $pin arrival_max_rise] - ($parity ? $::half_period : 0.0)}
    }]]
    return [lindex $latencies [expr {[llength $latencies] / 2}]]
}

proc group_medians {groups} {
    set medians [dict create]
    dict for {entry members} $groups {
        dict set medians $entry [group_median $members]
    }
    return $medians
}

# Each buffer goes between the entry pin and its net, so a group's buffers
# form a chain. The database is edited directly, since insert_buffer
# retimes the design at each call.
proc delay_ahead {entry count} {
    set pin [sta::sta_to_db_pin [get_pins $entry]]
    lassign [$pin getAvgXY] -> x y
    set x [microns $x]
    set y [microns $y]
    for {set i 0} {$i < $count} {incr i} {
        set net [$pin getNet]
        $pin disconnect
        $pin connect [clock_buffer clock_balance_[incr ::balance_index] \
            $::env(CLOCK_BALANCE_BUFFER) $x $y $net]
    }
}
set balance_index 0

# Buffers that bring each listed group to the target, at the given step
proc balance {entries medians target step} {
    set count 0
    foreach entry $entries {
        set buffers [expr {int(floor(($target - [dict get $medians $entry]) / $step + 0.5))}]
        if {$buffers > 0} {
            delay_ahead $entry $buffers
            incr count $buffers
        }
    }
    return $count
}

set record_entries {record_port_north/A record_port_south/A record_port_divider/A}
set tree_entries {}
foreach entry [dict keys $groups] {
    if {$entry ni $record_entries} {
        lappend tree_entries $entry
    }
}

# One buffer ahead of each early group measures the step of one buffer,
# and the rest follow from it. Timing is read only between the rounds of
# insertion, because each read after a change retimes the design.
set before  [group_medians $groups]
set target  [tcl::mathfunc::max {*}[lmap entry $tree_entries {dict get $before $entry}]]
set branch_delay [expr {[tcl::mathfunc::max {*}[lmap entry $record_entries {dict get $before $entry}]]
                        - [get_property [get_pins record_port_clock/A] arrival_max_rise]}]
set early {}
foreach entry $tree_entries {
    if {$target - [dict get $before $entry] > $::env(CLOCK_BALANCE_TOLERANCE)} {
        delay_ahead $entry 1
        lappend early $entry
    }
}
set balance_buffers [llength $early]
estimate_parasitics -placement

set measured [group_medians $groups]
set steps [lmap entry $early {expr {[dict get $measured $entry] - [dict get $before $entry]}}]
set step  [expr {[llength $steps] > 0 ? [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] : 0.1}]
incr balance_buffers [balance $tree_entries $measured $target $step]
estimate_parasitics -placement

# The record port branch leaves the root far earlier than the balanced tree
# arrives. Its input therefore moves to the tree buffer within reach of the
# east edge whose output comes latest without passing the time that the
# branch needs, and balance buffers make up the rest.
set branch_input [[$block findInst record_port_clock] findITerm A]
lassign [$branch_input getAvgXY] -> branch_x branch_y
set tap ""
set tap_arrival 0.0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![regexp {^(clkbuf_|clock_balance_)} [[$driver getInst] getName]]
        || [llength [$net getITerms]] > $::env(CTS_CLUSTER_SIZE)} {
        continue
    }
    lassign [$driver getAvgXY] -> x y
    if {abs($x - $branch_x) + abs($y - $branch_y) > [dbu $::env(CLOCK_BRANCH_REACH)]} {
        continue
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/X] arrival_max_rise]
    if {$arrival + $branch_delay <= $target && $arrival > $tap_arrival} {
        set tap $net
        set tap_arrival $arrival
    }
}
if {$tap ne ""} {
    $branch_input disconnect
    $branch_input connect $tap
    puts [format "Record port branch: input on %s at %.3f ns, branch %.3f ns, target %.3f ns" \
        [$tap getName] $tap_arrival $branch_delay $target]
    estimate_parasitics -placement
}
incr balance_buffers [balance $record_entries [group_medians $groups] $target $step]
estimate_parasitics -placement

set after [group_medians $groups]
puts [format "Branch balance: %d groups, %d buffers of %.3f ns" [dict size $groups] $balance_buffers $step]
puts [format "  group medians %.3f to %.3f ns before, %.3f to %.3f ns after" \
    [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
    [tcl::mathfunc::min {*}[dict values $after]]  [tcl::mathfunc::max {*}[dict values $after]]]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Leaf buffers gather over the dense lane flop fields. Padding on every
# clock buffer spreads them while they are legalized.
set clock_buffers {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend clock_buffers [$driver getInst]
    }
}
set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -instances [lmap inst $clock_buffers {get_cells [$inst getName]}] \
    -left $::env(CLOCK_BUFFER_PADDING) -right $::env(CLOCK_BUFFER_PADDING)
detailed_placement
check_placement -verbose

# New buffers and inverters join the supply nets
global_connect

# Clock cells by kind, counted by the names that each step gives them
set kinds {
    {trunk                 {^clock_(trunk|root)}}
    {{gated subtrees}      {^clock_gate_}}
    {{tree builder}        {^clkbuf_}}
    {{tree builder loads}  {^clkload}}
    {{fanout splits}       {^clock_split_}}
    {balance               {^clock_balance_}}
    {{record port}         {^record_port_}}
}
set counts [dict create]
foreach inst [$block getInsts] {
    foreach kind $kinds {
        if {[regexp [lindex $kind 1] [$inst getName]]} {
            dict incr counts [lindex $kind 0]
            break
        }
    }
}
puts "Clock tree cells"
set total 0
foreach kind $kinds {
    set count [expr {[dict exists $counts [lindex $kind 0]] ? [dict get $counts [lindex $kind 0]] : 0}]
    puts [format "  %-28s %6d" [lindex $kind 0] $count]
    incr total $count
}
puts [format "  %-28s %6d" total $total]

estimate_parasitics -placement
report_clock_trees
write_timing_report 4_1_cts

save_stage 4_1_cts.odb
