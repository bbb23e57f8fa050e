# ============================================================================
# net_rc.tcl: extracted wire capacitance and resistance of each routed net
# ============================================================================

# Reads the final database with the SPEF of one corner (RC_CORNER) and
# writes, for each signal and clock net with wires, its wire capacitance in
# pF, the sum of its wire resistances in kohm and its routed length on each
# routing layer in um, to RC_CSV. scripts/correlate_rc.py fits the layers'
# capacitance per um on these figures.

source [file join [file dirname [info script]] open.tcl]

set corner $::env(RC_CORNER)
set ::env(CORNERS) $corner
open_tree_stage 6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] != 0} {
        lappend layers [$layer getName]
    }
}
set out [open $::env(RC_CSV) w]
puts $out "net,type,cap_pf,res_kohm,[join $layers ,]"
set count 0
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row {}
    set index 0
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] != 0} {
            lappend row [ord::dbu_to_microns [lindex $lengths $index]]
        }
        incr index
    }
    set cap [$net wire_capacitance [sta::cmd_scene] max]
    set res [rsz::sum_parasitic_network_resist $net]
    puts $out [format "%s,%s,%.5e,%.5e,%s" [get_full_name $net] [string tolower $type] \
        [expr {$cap * 1e12}] [expr {$res / 1e3}] [join $row ,]]
    incr count
}
close $out
if {$count == 0} {
    utl::error FLW 641 "No routed net in 6_final.odb."
}
puts "Nets written: $count"
