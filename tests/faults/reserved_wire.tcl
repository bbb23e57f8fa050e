# ============================================================================
# reserved_wire.tcl: a signal wire drawn into a reserved position
# ============================================================================

# Deliberate test input for check-reserved. A new signal net gets one
# Metal5 wire with a via down to Metal4 at its end, across the middle of
# the first reserved Metal5 position (PROBE_PLACE inside) or 10 um below
# it (outside).
read_db $::env(PROBE_DB_IN)

set block  [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set slot ""
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
        set slot [$obstruction getBBox]
        break
    }
}
if {$slot eq ""} {
    puts "No reserved Metal5 position in $::env(PROBE_DB_IN)"
    exit 1
}

set y [expr {([$slot yMin] + [$slot yMax]) / 2}]
if {$::env(PROBE_PLACE) eq "outside"} {
    set y [expr {[$slot yMin] - [ord::microns_to_dbu 10]}]
}
set x [expr {([$slot xMin] + [$slot xMax]) / 2}]

set via ""
foreach candidate [[ord::get_db_tech] getVias] {
    if {[$candidate getTopLayer] eq $metal5} {
        set via $candidate
        break
    }
}

set net [odb::dbNet_create $block reserved_probe]
$net setSigType SIGNAL
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal5 ROUTED
$encoder addPoint [expr {$x - [ord::microns_to_dbu 20]}] $y
$encoder addPoint [expr {$x + [ord::microns_to_dbu 20]}] $y
$encoder addTechVia $via
$encoder end

puts "Probe wire on Metal5 at y [ord::dbu_to_microns $y] um, $::env(PROBE_PLACE) the position at\
      [ord::dbu_to_microns [$slot yMin]] to [ord::dbu_to_microns [$slot yMax]] um"
write_db $::env(PROBE_DB_OUT)
