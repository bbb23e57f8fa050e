# ============================================================================
# pdn.tcl: core power grid, SRAM straps and spare strap reservations
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_db $::env(RESULTS_DIR)/2_4_scan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Lane bands
# ----------------------------------------------------------------------------

# The lanes fill the bands of the north and south edges that their SRAM
# pairs span. Metal5 straps and spare positions cover only these bands, so
# the sample and record buses cross the middle band on free Metal5 tracks.
set halo   [dbu $::env(MACRO_HALO)]
set sram_masters {}
set north_band [list [$core yMax] [$core yMax]]
set south_band [list [$core yMin] [$core yMin]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    lappend sram_masters [[$inst getMaster] getName]
    if {![regexp {g_lane} [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > 2 * [$core yCenter]} {
        lset north_band 0 [expr {min([lindex $north_band 0], [$box yMin] - $halo)}]
    } else {
        lset south_band 1 [expr {max([lindex $south_band 1], [$box yMax] + $halo)}]
    }
}

set sram_masters [lsort -unique $sram_masters]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The two rings stand 5 um apart: the kit's TopMetal2 rule TM2.bR asks for
# 5 um beside a line wider than 5 um over a parallel run of more than
# 50 um, and the 10 um rings run the core's full length side by side.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths 10.0 -spacings 5.0 -core_offsets 6.0 -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.4 \
    -offset 23.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 50.4 \
    -offset 23.2 -extend_to_core_ring

# Metal5 pairs over the lanes lie on rails of their own net (VDD rails are
# odd multiples of a row height above the core edge), one every eight rows.
# The strap offset counts to the strap's centre line.
set row_height  3.78
set m5_width    2.0
set m5_pitch    [expr {8 * $row_height}]
set m5_spacing  [expr {$row_height - $m5_width}]
foreach band [list $north_band $south_band] {
    set bottom [microns [expr {[lindex $band 0] - [$core yMin]}]]
    set top    [microns [expr {[lindex $band 1] - [$core yMin]}]]
    set first  [expr {ceil(($bottom - $row_height) / (2 * $row_height)) * 2 + 1}]
    set offset [expr {$first * $row_height}]
    set count  [expr {int(($top - $offset - $row_height - $m5_width) / $m5_pitch) + 1}]
    if {$count > 0} {
        add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing $m5_spacing \
            -pitch $m5_pitch -offset $offset -number_of_straps $count -starts_with POWER
    }
}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4.
# The VDD! pins are only 38.8 um tall, so Metal5 pairs cross them every 12 um.
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary \
    -voltage_domains CORE -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 12.0 \
    -offset 4.0 -starts_with POWER
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set top1   [$tech findLayer TopMetal1]

# Upright TopMetal1 straps of each net, and a spare position midway between
# each two of them for the power-virus ECO
set strap_x  [dict create VDD {} VSS {}]
set spare_x  [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $top1 && [$box getDY] > [$core dy]} {
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    set centres [lsort -integer -unique $centres]
    dict set strap_x $net $centres
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        dict lappend spare_x $net [expr {($left + $right) / 2}]
    }
}

# Stretches of a band of rows that no macro or halo covers
proc free_spans {block core halo y1 y2} {
    set spans [list [list [$core xMin] [$core xMax]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] + $halo <= $y1 || [$box yMin] - $halo >= $y2} {
            continue
        }
        set cut_left  [expr {[$box xMin] - $halo}]
        set cut_right [expr {[$box xMax] + $halo}]
        set kept {}
        foreach span $spans {
            lassign $span left right
            if {$cut_left > $left} {
                lappend kept [list $left [expr {min($right, $cut_left)}]]
            }
            if {$cut_right < $right} {
                lappend kept [list [expr {max($left, $cut_right)}] $right]
            }
        }
        set spans [lmap span $kept {expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]}}]
    }
    return $spans
}

# ----------------------------------------------------------------------------
# Lane straps to the rails
# ----------------------------------------------------------------------------

# Where a lane strap lies on its rail, pdngen fills the whole overlap with
# one via array, a wall across Metal2 to Metal4 that no vertical wire could
# cross. Each wall becomes a short stack under every real and spare
# TopMetal1 position instead.
set stack_cuts 4
set stack_vias [dict create]
set lane_straps {}
foreach net {VDD VSS} {
    set positions [lsort -integer [concat [dict get $strap_x $net] [dict get $spare_x $net]]]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL" || [$box getDX] < [dbu 20]} {
                continue
            }
            set via  [$box getBlockVia]
            set name [$via getName]
            if {![dict exists $stack_vias $name]} {
                set params [$via getViaParams]
                $params setNumCutCols $stack_cuts
                set stack [odb::dbVia_create $block ${name}_stack]
                $stack setViaParams $params
                dict set stack_vias $name $stack
            }
            set stack [dict get $stack_vias $name]
            set y  [expr {([$box yMin] + [$box yMax]) / 2}]
            set x1 [$box xMin]
            set x2 [$box xMax]
            odb::dbSBox_destroy $box
            if {[$via getTopLayer] eq $metal5} {
                lappend lane_straps [list $net $y $x1 $x2]
            }
            set reach [expr {[[$stack getBBox] getDX] / 2}]
            foreach x $positions {
                if {$x - $reach >= $x1 && $x + $reach <= $x2} {
                    odb::dbSBox_create $swire $stack $x $y STRIPE
                }
            }
        }
    }
}
puts "Lane straps: [llength $lane_straps] Metal5 straps joined to their rails"

# ----------------------------------------------------------------------------
# Spare strap reservations
# ----------------------------------------------------------------------------

# The power-virus ECO adds Metal5 pairs midway between the lane pairs and
# TopMetal1 pairs midway between the core straps. Their Metal5 tracks and
# the Metal2 to Metal4 landings of their stacks are blocked now, so the
# router leaves them free and global routing counts them from the start.
set margin      [dbu 0.5]
set stack_width [[[lindex [dict values $stack_vias] 0] getBBox] getDX]
set rail_width  [dbu 0.44]
set m5_half     [dbu [expr {$m5_width / 2}]]
set m5_step     [dbu [expr {$m5_pitch / 2}]]
set vss_offset  [dbu $row_height]

set site_width  [dbu 0.48]
set row_pitch   [dbu $row_height]

set spare_m5 0
set spare_stacks 0
foreach strap $lane_straps {
    lassign $strap net y
    if {$net ne "VDD"} {
        continue
    }
    set vdd_y [expr {$y + $m5_step}]
    set vss_y [expr {$vdd_y + $vss_offset}]
    set bottom [expr {$vdd_y - $m5_half - $margin}]
    set top    [expr {$vss_y + $m5_half + $margin}]
    set band [expr {$vdd_y > [$core yCenter] ? $north_band : $south_band}]
    if {$bottom < [lindex $band 0] || $top > [lindex $band 1]} {
        continue
    }
    foreach span [free_spans $block $core $halo $bottom $top] {
        lassign $span x1 x2
        odb::dbObstruction_create $block $metal5 $x1 $bottom $x2 $top
        incr spare_m5
        foreach {rail_net rail_y} [list VDD $vdd_y VSS $vss_y] {
            foreach x [lsort -integer [concat [dict get $strap_x $rail_net] [dict get $spare_x $rail_net]]] {
                if {$x - $stack_width / 2 < $x1 || $x + $stack_width / 2 > $x2} {
                    continue
                }
                foreach layer [list $metal2 $metal3 $metal4] {
                    odb::dbObstruction_create $block $layer \
                        [expr {$x - $stack_width / 2 - $margin}] [expr {$rail_y - $rail_width / 2 - $margin}] \
                        [expr {$x + $stack_width / 2 + $margin}] [expr {$rail_y + $rail_width / 2 + $margin}]
                }

                # A cell under the landing would have pins that the router
                # can reach only through the Metal2 keep-out, so the rows on
                # both sides of the rail stay free of cells there
                odb::dbBlockage_create $block \
                    [expr {$x - $stack_width / 2 - $margin - $site_width}] [expr {$rail_y - $row_pitch}] \
                    [expr {$x + $stack_width / 2 + $margin + $site_width}] [expr {$rail_y + $row_pitch}]
                incr spare_stacks
            }
        }
    }
}

set top1_half [dbu 2.0]
set spare_top1 0
foreach band [list $north_band $south_band] {
    foreach x [dict get $spare_x VDD] x_vss [dict get $spare_x VSS] {
        odb::dbObstruction_create $block $top1 \
            [expr {$x - $top1_half - $margin}] [lindex $band 0] \
            [expr {$x_vss + $top1_half + $margin}] [lindex $band 1]
        incr spare_top1
    }
}

puts "Spare positions: $spare_m5 Metal5 pairs with $spare_stacks stacks, $spare_top1 TopMetal1 pairs"

save_stage 2_floorplan.odb
