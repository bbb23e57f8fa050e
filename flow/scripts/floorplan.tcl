# ============================================================================
# floorplan.tcl: die and core outline, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

read_libraries
read_physical_libraries
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_RC_TCL)

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------

set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi]

# ABC leaves a buffer on almost every net; timing repair puts back the ones
# that are needed once the cells are placed.
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

set cell_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}

# Before RTL freeze the core follows the netlist at the target utilization.
# From RTL freeze on the outline is fixed, and the utilization that the
# netlist reaches in it is reported instead.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

if {[info exists ::env(CORE_WIDTH)] && [info exists ::env(CORE_HEIGHT)]} {
    set core_x $::env(CORE_WIDTH)
    set core_y $::env(CORE_HEIGHT)
    if {abs($core_x / $site_width - round($core_x / $site_width)) > 1e-6 ||
        abs($core_y / $row_height - round($core_y / $row_height)) > 1e-6} {
        error "fixed core $core_x x $core_y um is off the $site_width um site and $row_height um row grid"
    }
    set core_area [expr {$core_x * $core_y}]
    set outline   fixed
} else {
    set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_x    [expr {round(sqrt($core_area) / $site_width) * $site_width}]
    set core_y    [expr {round(sqrt($core_area) / $row_height) * $row_height}]
    set outline   derived
}
set utilization [expr {($cell_area + $macro_area) / ($core_x * $core_y)}]

# The core's offset from the die edge snaps to 3.36 um, a multiple of both
# the 0.48 um vertical and the 0.42 um horizontal track pitch, so that the
# tracks meet the cell pins.
set grid      3.36
set core_side [expr {max($core_x, $core_y)}]

set pad_ring [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE) + $::env(IO_LENGTH)}]
set margin   [expr {ceil(($pad_ring + $::env(PAD_CORE_GAP)) / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $margin}]

puts "Core size ($outline outline)"
puts [format "  standard cells  %6d cells  %12.1f um2 (after ABC buffer removal)" $cell_count $cell_area]
puts [format "  macros          %6d        %12.1f um2" $macro_count $macro_area]
puts [format "  core            %.2f x %.2f um, %.1f um2 (sites of %.2f um, rows of %.2f um)" \
    $core_x $core_y [expr {$core_x * $core_y}] $site_width $row_height]
puts [format "  utilization     (%.1f + %.1f) / %.1f = %.2f %%" \
    $cell_area $macro_area [expr {$core_x * $core_y}] [expr {100.0 * $utilization}]]
puts [format "  die             %.2f + 2 x %.2f = %.2f um square, %.0f um2" \
    $core_side $margin $die_side [expr {$die_side * $die_side}]]
puts [format "                  margin: %d seal ring + %d bond pad + %d pad + %d gap, to %.2f um" \
    $::env(IO_SEALRING_OFFSET) $::env(IO_BONDPAD_SIZE) $::env(IO_LENGTH) $::env(PAD_CORE_GAP) $grid]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_x}] [expr {$margin + $core_y}]] \
    -site      $::env(PLACE_SITE)

source $::env(MAKE_TRACKS)

report_design_area

save_stage 2_1_floorplan.odb
