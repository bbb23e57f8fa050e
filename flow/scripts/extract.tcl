# ============================================================================
# extract.tcl: parasitics of the routed wires at each corner
# ============================================================================

# The platform's estimates give a via 2 ohms. Extraction takes each cut
# layer's resistance from the technology LEF instead. The kit's extraction
# rules are nominal, so each corner scales every capacitance by its factor,
# the spread that sign-off applies to them. The SPEF of each corner goes to
# RESULTS_DIR/<prefix>_<corner>.spef.
#
# SPEF writes an inner node of a net as net:node and an instance's pin as
# instance:pin, so a net that bears the name of an instance loses its inner
# nodes when the parasitics are read back (STA-1652, pin not found), and
# its delay is then wrong. Such nets take a suffix, before the stage saves
# its database, so that the saved names and the SPEF's agree.
proc rename_nets_apart {} {
    set block [ord::get_db_block]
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
}

proc extract_corners {prefix} {
    set tech [ord::get_db_tech]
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

    set scale 1.0
    foreach corner {typ slow fast} {
        set factor $::env(RC_SCALE_[string toupper $corner])
        adjust_rc -cc_factor [expr {$factor / $scale}] -gndc_factor [expr {$factor / $scale}]
        set scale $factor
        write_spef $::env(RESULTS_DIR)/${prefix}_$corner.spef
    }
}
