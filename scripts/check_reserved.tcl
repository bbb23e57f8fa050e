# ============================================================================
# check_reserved.tcl: no signal shape inside a reserved strap position, and
# none above Metal5
# ============================================================================

set database $::env(RESERVED_DB)

if {![file exists $database]} {
    puts "FAIL  check-reserved  $database does not exist"
    exit 1
}
if {[catch {read_db $database} message]} {
    puts "FAIL  check-reserved  $database cannot be read: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  check-reserved  $database holds no block"
    exit 1
}

# ----------------------------------------------------------------------------
# Reserved positions
# ----------------------------------------------------------------------------

# Every routing obstruction of the block is a reserved strap position or a
# keep-out of its via stack. They are binned by layer and height.
set bin_height [ord::microns_to_dbu 20]
set reserved [dict create]
set positions 0
foreach obstruction [$block getObstructions] {
    set box   [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bin [expr {[$box yMin] / $bin_height}]} {$bin <= [$box yMax] / $bin_height} {incr bin} {
        dict lappend reserved $layer,$bin $rect
    }
    incr positions
}
if {$positions == 0} {
    puts "FAIL  check-reserved  $database has no reserved positions"
    exit 1
}

# ----------------------------------------------------------------------------
# Signal shapes
# ----------------------------------------------------------------------------

# Wires and the metal of vias on signal and clock nets. A shape that only
# touches a reserved edge is allowed, since the router keeps its spacing.
proc overlaps {reserved bin_height layer x1 y1 x2 y2} {
    for {set bin [expr {$y1 / $bin_height}]} {$bin <= $y2 / $bin_height} {incr bin} {
        if {![dict exists $reserved $layer,$bin]} {
            continue
        }
        foreach rect [dict get $reserved $layer,$bin] {
            lassign $rect rx1 ry1 rx2 ry2
            if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1} {
                return $rect
            }
        }
    }
    return ""
}

# Signals are routed on Metal1 to Metal5 only. The chip's ports lie on its
# bond pads' TopMetal2, which are the kit's pad cells and carry no wire.
set signal_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}
set above         0
set printed_above 0
set shapes  0
set paths      [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set nets    0
set inside  0
set printed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr nets
    set boxes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] \
                        [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
                }
            } else {
                lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach box $boxes {
        incr shapes
        if {[lindex $box 0] ni $signal_layers} {
            incr above
            if {[incr printed_above] <= 20} {
                puts [format "  %-40s %-9s above Metal5" [$net getName] [lindex $box 0]]
            }
        }
        set rect [overlaps $reserved $bin_height {*}$box]
        if {$rect eq ""} {
            continue
        }
        incr inside
        if {[incr printed] <= 20} {
            lassign $box layer x1 y1 x2 y2
            puts [format "  %-40s %-9s %.3f %.3f %.3f %.3f in %s" [$net getName] $layer \
                {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::dbu_to_microns $value}] \
                [lmap value $rect {ord::dbu_to_microns $value}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$shapes == 0} {
    puts "FAIL  check-reserved  $database has no signal wiring, so it is not a routed database"
    exit 1
}
if {$above > 0} {
    puts "FAIL  check-reserved  $above signal shapes above Metal5 ($nets nets, $shapes shapes)"
    exit 1
}
if {$inside > 0} {
    puts "FAIL  check-reserved  $inside signal shapes inside $positions reserved positions ($nets nets, $shapes shapes)"
    exit 1
}
puts "PASS  check-reserved  no signal shape inside $positions reserved positions or above Metal5 ($nets nets, $shapes shapes)"
