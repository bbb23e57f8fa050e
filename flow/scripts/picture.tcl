# ============================================================================
# picture.tcl: placed chip picture coloured by unit
# ============================================================================

source [file join [file dirname [info script]] unit_report.tcl]

set die_size [microns [[$block getDieArea] xMax]]

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# ----------------------------------------------------------------------------
# Unit colours
# ----------------------------------------------------------------------------

# The GUI has eight highlight groups with fixed colours, listed here in
# group order as they render. The remaining cells keep the grey outline.
set group_colours {#2ae52b #ecec20 #2dd4d5 #e629e7 #ec1f1f #308731 #882989 #2c2ce4}
set coloured_units [lrange $units 0 end-1]
if {[llength $coloured_units] > [llength $group_colours]} {
    error "picture: [llength $coloured_units] units need more than the GUI's [llength $group_colours] highlight groups"
}

# Lanes take the first groups and the smaller units the most distinct rest
set lane_count $::env(LANES)
set unit_groups [dict create]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    dict set unit_groups "lane $lane" $lane
}
set free_groups {4 3 7 5 6 0 1 2}
foreach unit [lrange $coloured_units $lane_count end] {
    foreach group $free_groups {
        if {$group ni [dict values $unit_groups]} {
            dict set unit_groups $unit $group
            break
        }
    }
}

dict for {unit group} $unit_groups {
    foreach name [dict get $unit_instances $unit] {
        gui::highlight_inst $name $group
    }
}

# ----------------------------------------------------------------------------
# Unit centroids
# ----------------------------------------------------------------------------

# Each lane and the formatter hold a BIST engine, so the BIST centroid lies
# between them and is left unmarked
foreach unit $coloured_units {
    if {$unit eq "BIST"} {
        continue
    }
    set stats [dict get $unit_stats $unit]
    add_label -position [list [dict get $stats x] [dict get $stats y]] \
        -color white -size 13 "+ $unit"
}

# ----------------------------------------------------------------------------
# Signal pads by side
# ----------------------------------------------------------------------------

set side_ports [dict create north {} south {} west {} east {}]
set side_y [dict create west {} east {}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match PAD* [[$inst getMaster] getType]]} {
            continue
        }
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [dict create west $x east [expr {$die_size - $x}] \
                                   south $y north [expr {$die_size - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        regsub {\[[0-9]+\]$} [$bterm getName] "" port
        if {$port ni [dict get $side_ports $side]} {
            dict lappend side_ports $side $port
            if {$side in {west east}} {
                dict lappend side_y $side $y
            }
        }
        break
    }
}

set margin 40
add_label -position [list [expr {$die_size / 2}] [expr {$die_size + 4 * $margin}]] \
    -color white -size 12 [join [dict get $side_ports north] "  "]
add_label -position [list [expr {$die_size / 2}] [expr {-4 * $margin}]] \
    -color white -size 12 [join [dict get $side_ports south] "  "]
foreach port [dict get $side_ports west] y [dict get $side_y west] {
    add_label -position [list [expr {-$margin}] $y] -anchor "right center" \
        -color white -size 11 $port
}
foreach port [dict get $side_ports east] y [dict get $side_y east] {
    add_label -position [list [expr {$die_size + $margin}] $y] -anchor "left center" \
        -color white -size 11 $port
}

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

add_label -position [list 0 [expr {-4 * $margin}]] \
    -anchor "left center" -color white -size 14 "[$block getName] $::env(PICTURE_STATE)"

set columns 3
set column_width [expr {$die_size / $columns}]
set row_height 60
set entry 0
foreach unit [concat $coloured_units rest] {
    set x [expr {($entry % $columns) * $column_width}]
    set y [expr {-8 * $margin - ($entry / $columns) * $row_height}]
    if {$unit eq "rest"} {
        set colour white
        set swatch "\u25a1"
    } else {
        set colour [lindex $group_colours [dict get $unit_groups $unit]]
        set swatch "\u25a0\u25a0"
    }
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 14 $swatch
    add_label -position [list [expr {$x + 120}] $y] -anchor "left center" -color white -size 13 \
        "$unit ([dict get $unit_stats $unit count] cells)"
    incr entry
}
set y [expr {-8 * $margin - (($entry + $columns - 1) / $columns) * $row_height}]
add_label -position [list 0 $y] -anchor "left center" -color white -size 11 \
    "SRAMs take their unit's colour, + marks a unit's area centroid, port names stand beside their pads"

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

set border [expr {10 * $margin}]
set top [expr {$die_size + 0.6 * $border}]
set area [list [expr {-$border}] [expr {$top - ($die_size + 2 * $border)}] \
               [expr {$die_size + $border}] $top]
file mkdir $::env(PROJECT_DIR)/doc/images
save_image -width 1400 -area $area $::env(PROJECT_DIR)/doc/images/tca_chip_$::env(PICTURE_STATE).png
