# ============================================================================
# power_eco.tcl: power-virus straps, clock spreading and ECO route
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts open.tcl]
source [file join [file dirname [info script]] .. flow scripts route.tcl]
source [file join [file dirname [info script]] .. flow scripts timing_mend.tcl]
source [file join [file dirname [info script]] .. flow scripts extract.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_FROZEN_DB)
read_sdc $::env(TREE_SDC_FILE)
source $::env(FLOW_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top1   [$tech findLayer TopMetal1]
set top2   [$tech findLayer TopMetal2]
set stack_layers [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]

# ----------------------------------------------------------------------------
# Reserved positions
# ----------------------------------------------------------------------------

# The frozen grid leaves routing blockages on Metal5 for the spare lane
# straps, keep-outs on Metal2 to Metal4 for their via stacks and blockages
# on TopMetal1 over the lane bands
set m5_slots  {}
set keepouts  {}
set top1_bands {}
set reserved  {}
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [$box getTechLayer]
    set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$layer eq $metal5} {
        lappend m5_slots $rect
    } elseif {[$layer getName] eq "Metal4"} {
        lappend keepouts $rect
    } elseif {$layer eq $top1} {
        lappend top1_bands [list [$box yMin] [$box yMax]]
    }
    if {[$layer getName] in {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        lappend reserved $obstruction
    }
}
set top1_bands [lsort -unique -index 0 -integer $top1_bands]
puts "Reserved: [llength $m5_slots] Metal5 positions, [llength $keepouts] stack keep-outs,\
      [llength $top1_bands] TopMetal1 bands"
if {[llength $m5_slots] == 0 || [llength $keepouts] == 0 || [llength $top1_bands] == 0} {
    utl::error FLW 701 "The database has no reserved strap positions."
}

# ----------------------------------------------------------------------------
# Frozen grid
# ----------------------------------------------------------------------------

# Rails by height, strap centres and widths by layer, every via centre
# and every TopMetal1 shape, each by net. Metal5 shapes shorter than a
# tenth of the core are not straps.
set rails [dict create]
set top1_shapes {}
set top1_x  [dict create VDD {} VSS {}]
set m5_y    [dict create VDD {} VSS {}]
set top2_y  [dict create VDD {} VSS {}]
set via_at  [dict create]
set widths  [dict create]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box isVia]} {
                dict set via_at $net,$x,$y 1
                continue
            }
            set layer [$box getTechLayer]
            if {$layer eq $top1} {
                lappend top1_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            if {$layer eq $metal1 && [$box getDX] > [$box getDY]} {
                dict set rails $y $net
            } elseif {$layer eq $metal5 && [$box getDX] > [$core dx] / 10} {
                dict lappend m5_y $net [list $y [$box xMin] [$box xMax]]
                dict lappend widths Metal5 [$box getDY]
            } elseif {$layer eq $top1 && [$box getDY] > [$box getDX] && [$box getDY] > [$core dy]} {
                dict lappend top1_x $net $x
                dict lappend widths TopMetal1 [$box getDX]
            } elseif {$layer eq $top2 && [$box getDX] > [$box getDY] && [$box getDX] > [$core dx]} {
                dict lappend top2_y $net [list $y [$box getDY]]
            }
        }
    }
}

# Most frequent width of the frozen straps on a layer
proc common_width {widths layer} {
    set counts [dict create]
    foreach width [dict get $widths $layer] {
        dict incr counts $width
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}
set m5_width   [common_width $widths Metal5]
set top1_width [common_width $widths TopMetal1]
puts "Strap widths: Metal5 [microns $m5_width] um, TopMetal1 [microns $top1_width] um"

proc rail_net {rails y} {
    if {[dict exists $rails $y]} {
        return [dict get $rails $y]
    }
    return ""
}

# The frozen design's via whose layers and size fit a place exactly, so the
# ECO draws the same arrays as the grid it extends
proc matching_via {block bottom dx dy} {
    set best ""
    set best_area 0
    foreach via [$block getVias] {
        if {[$via getBottomLayer] ne $bottom} {
            continue
        }
        set box [$via getBBox]
        if {[$box getDX] > $dx || [$box getDY] > $dy} {
            continue
        }
        set area [expr {[$box getDX] * [$box getDY]}]
        if {$area > $best_area} {
            set best $via
            set best_area $area
        }
    }
    if {$best eq ""} {
        utl::error FLW 702 "No via from [$bottom getName] fits [microns $dx] x [microns $dy] um."
    }
    return $best
}

# ----------------------------------------------------------------------------
# Metal5 straps
# ----------------------------------------------------------------------------

# Each reserved Metal5 position holds one strap on every rail that lies
# inside it, with the margin that the reservation leaves at its edges
set eco_wire [dict create]
foreach net {VDD VSS} {
    dict set eco_wire $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

set half_m5 [expr {$m5_width / 2}]
set new_m5  {}
foreach slot $m5_slots {
    lassign $slot x1 y1 x2 y2
    set inside {}
    foreach y [dict keys $rails] {
        if {$y - $half_m5 > $y1 && $y + $half_m5 < $y2} {
            lappend inside $y
        }
    }
    if {[llength $inside] == 0} {
        utl::error FLW 703 "Reserved Metal5 position at y [microns $y1] um holds no rail."
    }
    set margin [expr {min([lindex [lsort -integer $inside] 0] - $half_m5 - $y1,
                          $y2 - [lindex [lsort -integer $inside] end] - $half_m5)}]
    foreach y $inside {
        set net [dict get $rails $y]
        odb::dbSBox_create [dict get $eco_wire $net] $metal5 \
            [expr {$x1 + $margin}] [expr {$y - $half_m5}] [expr {$x2 - $margin}] [expr {$y + $half_m5}] STRIPE
        lappend new_m5 [list $net $y [expr {$x1 + $margin}] [expr {$x2 - $margin}]]
    }
}
puts "Metal5 straps added: [llength $new_m5]"

# ----------------------------------------------------------------------------
# Via stacks
# ----------------------------------------------------------------------------

# A keep-out under a frozen TopMetal1 strap already holds that strap's
# stack to the rail. The others, under the spare TopMetal1 positions, get
# a stack from Metal1 to Metal5.
set stack 0
set spare_top1 [dict create VDD {} VSS {}]
foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    set x   [expr {($x1 + $x2) / 2}]
    set y   [expr {($y1 + $y2) / 2}]
    set net [rail_net $rails $y]
    if {$net eq ""} {
        utl::error FLW 704 "Keep-out at [microns $x] [microns $y] um lies on no rail."
    }
    if {[dict exists $via_at $net,$x,$y]} {
        continue
    }
    dict lappend spare_top1 $net $x
    foreach bottom $stack_layers {
        set via [matching_via $block $bottom [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        odb::dbSBox_create [dict get $eco_wire $net] $via $x $y STRIPE
    }
    incr stack
}
puts "Via stacks added: $stack"

# ----------------------------------------------------------------------------
# TopMetal1 straps
# ----------------------------------------------------------------------------

# A spare TopMetal1 position is a keep-out column that no frozen TopMetal1
# strap of the rail's net occupies. Its strap spans each reserved band,
# unless it would come within the layer's spacing of a TopMetal1 shape of
# the other net: in run route-s7 two columns 3 um apart near the core's
# west edge, one of each net, took straps 4 um wide that shorted VDD to VSS.
set half_top1 [expr {$top1_width / 2}]
set top1_space [$top1 getSpacing]
proc top1_clear {net x1 y1 x2 y2} {
    foreach shape $::top1_shapes {
        lassign $shape other ox1 oy1 ox2 oy2
        if {$other ne $net && $x1 < $ox2 + $::top1_space && $ox1 < $x2 + $::top1_space \
                && $y1 < $oy2 + $::top1_space && $oy1 < $y2 + $::top1_space} {
            return 0
        }
    }
    return 1
}
set new_top1 {}
set top1_left_out 0
foreach net {VDD VSS} {
    dict set spare_top1 $net [lsort -unique -integer [dict get $spare_top1 $net]]
    foreach x [dict get $spare_top1 $net] {
        if {$x - $half_top1 < [$core xMin] || $x + $half_top1 > [$core xMax]} {
            continue
        }
        foreach band $top1_bands {
            lassign $band y1 y2
            set x1 [expr {$x - $half_top1}]
            set x2 [expr {$x + $half_top1}]
            if {![top1_clear $net $x1 $y1 $x2 $y2]} {
                puts "TopMetal1 strap of $net at [microns $x] um left out: the other net lies within [microns $top1_space] um"
                incr top1_left_out
                continue
            }
            odb::dbSBox_create [dict get $eco_wire $net] $top1 $x1 $y1 $x2 $y2 STRIPE
            lappend top1_shapes [list $net $x1 $y1 $x2 $y2]
            lappend new_top1 [list $net $x $y1 $y2]
        }
    }
}
puts "TopMetal1 straps added: [llength $new_top1], left out: $top1_left_out"

# ----------------------------------------------------------------------------
# Crossing vias
# ----------------------------------------------------------------------------

# New Metal5 straps under every TopMetal1 strap of their net, new TopMetal1
# straps over every Metal5 strap and under every TopMetal2 strap of theirs.
# A crossing that holds a frozen via already is left as it is.
set crossings 0
proc add_crossing {net bottom x y dx dy} {
    if {[dict exists $::via_at $net,$x,$y]} {
        return
    }
    set via [matching_via $::block $bottom $dx $dy]
    odb::dbSBox_create [dict get $::eco_wire $net] $via $x $y STRIPE
    dict set ::via_at $net,$x,$y 1
    incr ::crossings
}

# A spare position crosses only where its strap was drawn, which leaves out
# the straps that the spacing test dropped
foreach strap $new_m5 {
    lassign $strap net y x1 x2
    set above [dict get $top1_x $net]
    foreach top1_strap $new_top1 {
        lassign $top1_strap top1_net top1_x_at top1_y1 top1_y2
        if {$top1_net eq $net && $y > $top1_y1 && $y < $top1_y2} {
            lappend above $top1_x_at
        }
    }
    foreach x [lsort -unique -integer $above] {
        if {$x - $half_top1 >= $x1 && $x + $half_top1 <= $x2} {
            add_crossing $net $metal5 $x $y $top1_width $m5_width
        }
    }
}

foreach strap $new_top1 {
    lassign $strap net x y1 y2
    foreach m5 [dict get $m5_y $net] {
        lassign $m5 y m5_x1 m5_x2
        if {$y > $y1 && $y < $y2 && $x - $half_top1 >= $m5_x1 && $x + $half_top1 <= $m5_x2} {
            add_crossing $net $metal5 $x $y $top1_width $m5_width
        }
    }
    foreach top2 [dict get $top2_y $net] {
        lassign $top2 y width
        if {$y - $width / 2 >= $y1 && $y + $width / 2 <= $y2} {
            add_crossing $net $top1 $x $y $top1_width $width
        }
    }
}
puts "Crossing vias added: $crossings"

# The straps now stand where the reservations were
foreach obstruction $reserved {
    odb::dbObstruction_destroy $obstruction
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Clock buffer spreading
# ----------------------------------------------------------------------------

# Buffers and inverters that drive a clock net of two or more sinks, in the
# lane bands. The balance chains, each buffer driving the next, carry little
# current and set a macro's clock arrival: in run eco-t2 the spreading pulled
# apart the chain ahead of lane 2's energy SRAM and delayed its clock by
# 0.30 ns, and its data input then missed hold by 0.244 ns.
proc clock_buffers {block bands} {
    set buffers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 3} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set inputs [llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
            if {$inputs != 1 || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            lassign [$inst getLocation] x y
            foreach band $bands {
                if {$y >= [lindex $band 0] && $y < [lindex $band 1]} {
                    lappend buffers $inst
                    break
                }
            }
        }
    }
    return $buffers
}

# Clock buffers with at least the given number of others in a square
# window around them
proc bunched {buffers window neighbours} {
    set grid [dict create]
    foreach inst $buffers {
        lassign [$inst getLocation] x y
        dict lappend grid [expr {$x / $window}],[expr {$y / $window}] $inst
    }
    set found {}
    set counts {}
    foreach inst $buffers {
        lassign [$inst getLocation] x y
        set column [expr {$x / $window}]
        set row    [expr {$y / $window}]
        set count  -1
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$column + $dx}],[expr {$row + $dy}]
                if {![dict exists $grid $key]} {
                    continue
                }
                foreach other [dict get $grid $key] {
                    lassign [$other getLocation] ox oy
                    if {abs($ox - $x) <= $window && abs($oy - $y) <= $window} {
                        incr count
                    }
                }
            }
        }
        lappend counts $count
        if {$count >= $neighbours} {
            lappend found $inst
        }
    }
    return [list $found [tcl::mathfunc::max {*}$counts]]
}

set window     [dbu $::env(ECO_CLOCK_WINDOW)]
set neighbours $::env(ECO_CLOCK_NEIGHBOURS)
set buffers    [clock_buffers $block $top1_bands]
lassign [bunched $buffers $window $neighbours] spread most_before
puts "Clock buffers in the lane bands: [llength $buffers], [llength $spread] bunched\
      (most neighbours within $::env(ECO_CLOCK_WINDOW) um: $most_before)"

# Routing round, as the frozen stage set it up
remove_fillers
source $::env(FASTROUTE_TCL)
if {$::env(ECO_ROUTE)} {
    global_route -start_incremental
}

# Only the bunched buffers may move. Every other placed cell is locked
# around the legalization, which then moves each bunched buffer to free
# sites far enough from its neighbours to meet its padding.
set start_place  [dict create]
set start_orient [dict create]
foreach inst $spread {
    dict set start_place  $inst [$inst getLocation]
    dict set start_orient $inst [$inst getOrient]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $start_place $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# set_placement_padding looks instances up by name and misses the escaped
# names of the tree's buffers, so the padding goes on the instances directly.
# A buffer that finds no free sites with its padding within the reach (seven
# balance buffers of run route-s4's database) stays where it stood: the
# legalizer names it in its report, every buffer goes back to its place,
# and the rest are legalized again without it. Each goes back with its
# orientation too, since the legalizer flips a cell that it moves to a row
# of the other orientation, and a flipped cell's supply pins miss the rails.
proc spread_buffers {spread start_place start_orient report} {
    file delete -force $report
    foreach inst $spread {
        dpl::set_padding_inst $inst $::env(ECO_CLOCK_PADDING) $::env(ECO_CLOCK_PADDING)
    }
    set failed [catch {detailed_placement -max_displacement $::env(ECO_CLOCK_REACH) \
                           -report_file_name $report} message]
    foreach inst $spread {
        dpl::set_padding_inst $inst 0 0
    }
    if {!$failed} {
        return {}
    }
    if {![file exists $report]} {
        utl::error FLW 706 "Clock spreading: the legalization failed without a report: $message"
    }
    set fp [open $report r]
    set text [read $fp]
    close $fp
    set stuck {}
    foreach inst $spread {
        if {[string first "\"[$inst getName]\"" $text] >= 0} {
            lappend stuck $inst
        }
    }
    if {[llength $stuck] == 0} {
        utl::error FLW 707 "Clock spreading: the legalization failed and its report names no bunched buffer: $message"
    }
    foreach inst $spread {
        $inst setOrient [dict get $start_orient $inst]
        $inst setLocation {*}[dict get $start_place $inst]
        $inst setPlacementStatus PLACED
    }
    return $stuck
}

set report $::env(REPORTS_DIR)/6_1_eco_spread.json
set stuck_all {}
for {set round 1} {$round <= 3} {incr round} {
    set stuck [spread_buffers $spread $start_place $start_orient $report]
    if {[llength $stuck] == 0} {
        break
    }
    puts "Clock spreading: [llength $stuck] buffers find no free sites within\
          $::env(ECO_CLOCK_REACH) um and stay: [lsort [lmap inst $stuck {$inst getName}]]"
    foreach inst $stuck {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        set spread [lsearch -all -inline -not -exact $spread $inst]
        lappend stuck_all $inst
    }
}
if {[llength $stuck] > 0} {
    utl::error FLW 708 "Clock spreading: the legalization still failed after three rounds"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
set largest 0
foreach inst $spread {
    lassign [dict get $start_place $inst] x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance > 0} {
        lappend moved $inst
        set largest [expr {max($largest, $distance)}]
    }
}
lassign [bunched $buffers $window $neighbours] still most_after
puts "Clock buffers moved: [llength $moved], largest move [microns $largest] um;\
      bunched after: [llength $still] (most neighbours $most_after)"

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# The moved buffers' nets lose their wires, so the router takes them anew
set touched [dict create]
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Nets to reroute: [dict size $touched]"

place_fill
check_placement -verbose

if {!$::env(ECO_ROUTE)} {
    # A trial on a database without signal wiring stops here
    global_connect
    write_db $::env(RESULTS_DIR)/6_0_eco_edit.odb
    exit
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt

# Rerouted long nets can break the antenna rule again, so repair and route
# repeat as in the detailed route stage. With no net to reroute the router
# has nothing to do: on route-s5's database its passes over the die took
# 1,847 s at four threads for no change.
if {[dict size $touched] > 0} {
    detailed_route_with_antennas $::env(REPORTS_DIR)/6_1_eco_drc.rpt $::env(ECO_ANTENNA_ROUNDS) \
        $::env(REPORTS_DIR)/6_1_eco_antennas.log
} else {
    puts "No net lost its wires: the detailed route is left out"
}

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

if {![design_is_routed]} {
    utl::error FLW 705 "The design has unrouted nets after the ECO route."
}

# ----------------------------------------------------------------------------
# Timing on the ECO's wires
# ----------------------------------------------------------------------------

# The moved clock buffers change the arrivals of their sinks: in run eco-t2
# (28 buffers moved by up to 90 um) slow-corner hold went from +0.047 to
# -0.244 ns and setup at lane 2's energy SRAM output register to -0.04 ns.
# The ECO's routed wires are extracted and timed at every corner, and one
# round of the timing ECO's mending (wire buffers, SRAM input slew, delay
# cells) follows, with cells of their own names, before the database is
# written. The routed wires are saved and extracted in a session of their
# own (extract_saved), since extraction in this session rewrites the wires
# that the mending round then routes around.
rename_nets_apart
write_db $::env(RESULTS_DIR)/6_1_eco_route.odb
extract_saved $::env(RESULTS_DIR)/6_1_eco_route.odb 6_1_eco_route
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_eco_route_$corner.spef
}
exclude_record_port
report_corners "Timing on the ECO's routed wires"
if {[mend_timing pwr_eco_wire pwr_hold_eco 6_1_eco_mend]} {
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS
}
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
