# ============================================================================
# final.tcl: final database, netlist, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] open.tcl]

open_tree_stage 5_2_drt.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Every cell added since the grid joins the supply nets
global_connect

# SPEF writes an inner node of a net as net:node and an instance's pin as
# instance:pin, so a net that bears the name of an instance loses its inner
# nodes when the parasitics are read back (STA-1652, pin not found), and
# its delay is then wrong. Such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
}
puts "Nets renamed apart from instances: $renamed"

save_stage 6_final.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tca_chip.lef

# ----------------------------------------------------------------------------
# Netlist and DEF
# ----------------------------------------------------------------------------

# Fill, diodes, pad fillers, corners and bond pads have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL PAD_SPACER COVER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/6_final.v

# The spare strap reservations stay in the database for the power ECO. The
# DEF for the GDS goes without them, since the streamer would draw them.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/6_final.def

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's estimates give a via 2 ohms. Extraction takes each cut
# layer's resistance from the technology LEF instead.
set lef [open $::env(TECH_LEF)]
set cut 0
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "Cut layer $layer: $ohms ohms"
    }
}
close $lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's extraction rules are nominal. Each corner scales every
# capacitance by its factor, the spread that sign-off applies to them.
set scale 1.0
foreach corner {typ slow fast} {
    set factor $::env(RC_SCALE_[string toupper $corner])
    adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
    set scale $factor
    write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing on the extracted parasitics
# ----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}
report_parasitic_annotation
report_clock_trees
report_design_area
write_timing_report 6_1_final
