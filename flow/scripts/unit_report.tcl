# ============================================================================
# unit_report.tcl: placed cells, centroids and extents per unit
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

if {[ord::get_db_block] eq "NULL"} {
    if {![info exists ::env(PICTURE_ODB)]} {
        set ::env(PICTURE_ODB) 3_place.odb
    }
    read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units by instance path
# ----------------------------------------------------------------------------

# Synthesis keeps only the larger modules, so a path joins kept levels with
# a slash and flattened ones with a dot. Paths are compared with every
# separator as a slash and the bracket escapes removed.
proc unit_path {name} {
    return [string map {\\ "" . /} $name]
}

set units {}
set unit_prefixes [dict create]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lappend units "lane $lane"
    dict set unit_prefixes "lane $lane" [list u_core/g_lane\[$lane\]/u_lane/]
}
lappend units "sample crossing" "loop engine" "formatter" "SPI and registers" "BIST"
dict set unit_prefixes "sample crossing"   {u_core/u_sample_cdc/}
dict set unit_prefixes "loop engine"       {u_core/u_loop_engine/}
dict set unit_prefixes "formatter"         {u_core/u_formatter/}
dict set unit_prefixes "SPI and registers" {u_core/u_spi/ u_core/u_regs/}

# The memory BIST engines sit inside the lanes and the formatter
set bist_prefixes {u_core/u_formatter/u_mbist/}
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    lappend bist_prefixes u_core/g_lane\[$lane\]/u_lane/u_mbist/
}
dict set unit_prefixes "BIST" $bist_prefixes

# The longest prefix wins, so BIST cells leave their lane
set prefix_order {}
dict for {unit prefixes} $unit_prefixes {
    foreach prefix $prefixes {
        lappend prefix_order [list $prefix $unit]
    }
}
set prefix_order [lsort -decreasing -command {apply {{a b} {
    expr {[string length [lindex $a 0]] - [string length [lindex $b 0]]}
}}} $prefix_order]
lappend units "rest"

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set unit_instances [dict create]
set unit_cells     [dict create]
set unit_macros    [dict create]
set prefix_hits    [dict create]
foreach unit $units {
    dict set unit_instances $unit {}
    dict set unit_cells $unit {}
    dict set unit_macros $unit {}
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set is_macro [expr {[$master getType] eq "BLOCK"}]
    if {!$is_macro && ![$master isCore]} {
        continue
    }

    set path [unit_path [$inst getName]]
    set unit "rest"
    foreach entry $prefix_order {
        lassign $entry prefix candidate
        if {[string equal -length [string length $prefix] $prefix $path]} {
            set unit $candidate
            dict incr prefix_hits $prefix
            break
        }
    }

    dict lappend unit_instances $unit [$inst getName]
    if {$is_macro} {
        dict lappend unit_macros $unit $inst
    } else {
        dict lappend unit_cells $unit $inst
    }
}

# Every prefix must still name placed logic
set missing {}
foreach entry $prefix_order {
    lassign $entry prefix unit
    if {![dict exists $prefix_hits $prefix]} {
        lappend missing "$unit ($prefix)"
    }
}
if {[llength $missing] > 0} {
    error "unit_report: no instances for [join $missing {, }]"
}

# ----------------------------------------------------------------------------
# Statistics of standard cells
# ----------------------------------------------------------------------------

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Centroids are weighted by cell area
set unit_stats [dict create]
foreach unit $units {
    set count 0
    set area 0.0
    set moment_x 0.0
    set moment_y 0.0
    set xs {}
    set ys {}
    set x_min Inf
    set y_min Inf
    set x_max -Inf
    set y_max -Inf
    foreach inst [dict get $unit_cells $unit] {
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        set cell_area [expr {($x1 - $x0) * ($y1 - $y0)}]
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        incr count
        set area [expr {$area + $cell_area}]
        set moment_x [expr {$moment_x + $cell_area * $x}]
        set moment_y [expr {$moment_y + $cell_area * $y}]
        lappend xs $x
        lappend ys $y
        set x_min [expr {min($x_min, $x0)}]
        set y_min [expr {min($y_min, $y0)}]
        set x_max [expr {max($x_max, $x1)}]
        set y_max [expr {max($y_max, $y1)}]
    }
    if {$count == 0} {
        error "unit_report: no standard cells for $unit"
    }
    dict set unit_stats $unit [dict create \
        count $count area $area \
        x [expr {$moment_x / $area}] y [expr {$moment_y / $area}] \
        box [list $x_min $y_min $x_max $y_max] \
        spread [list [percentile $xs 0.1] [percentile $ys 0.1] \
                     [percentile $xs 0.9] [percentile $ys 0.9]]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set die [$block getDieArea]
puts "Design [$block getName] with die [microns [$die xMax]] x [microns [$die yMax]] um"
puts ""
puts "Standard cells per unit (um, centroid weighted by area, middle 80% of cell centres as p10 to p90):"
puts [format "%-18s %7s %10s %15s %31s %31s" \
    unit cells "area um2" "centroid x y" "bounding box x0 y0 x1 y1" "p10 to p90 x0 y0 x1 y1"]
foreach unit $units {
    set stats [dict get $unit_stats $unit]
    puts [format "%-18s %7d %10.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f" \
        $unit [dict get $stats count] [dict get $stats area] \
        [dict get $stats x] [dict get $stats y] \
        {*}[dict get $stats box] {*}[dict get $stats spread]]
}

# ----------------------------------------------------------------------------
# Lane logic against its SRAM pair
# ----------------------------------------------------------------------------

proc macro_centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

puts ""
puts "Distance from each lane's logic centroid to the centre of its SRAM pair:"
puts [format "%-18s %-40s %15s %10s" lane "SRAM pair" "pair centre" "distance"]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    set unit "lane $lane"
    set macros [dict get $unit_macros $unit]
    if {[llength $macros] != 2} {
        error "unit_report: $unit has [llength $macros] SRAMs instead of a pair"
    }
    set names {}
    set pair_x 0.0
    set pair_y 0.0
    foreach inst $macros {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            error "unit_report: [$inst getName] in $unit is no SRAM"
        }
        lappend names [lindex [split [unit_path [$inst getName]] /] end-1]
        lassign [macro_centre $inst] x y
        set pair_x [expr {$pair_x + $x / 2.0}]
        set pair_y [expr {$pair_y + $y / 2.0}]
    }
    set stats [dict get $unit_stats $unit]
    set distance [expr {hypot([dict get $stats x] - $pair_x, [dict get $stats y] - $pair_y)}]
    puts [format "%-18s %-40s %7.0f %7.0f %10.0f" $unit [join [lsort $names] " "] $pair_x $pair_y $distance]
}

# ----------------------------------------------------------------------------
# Order along the data flow
# ----------------------------------------------------------------------------

set flow_units [lrange $units 0 end-1]
set by_x [lsort -command {apply {{a b} {
    upvar #0 unit_stats stats
    expr {[dict get $stats $a x] < [dict get $stats $b x] ? -1 : 1}
}}} $flow_units]
puts ""
puts "Units from west to east by centroid x:"
foreach unit $by_x {
    puts [format "  %-18s %7.0f" $unit [dict get $unit_stats $unit x]]
}
