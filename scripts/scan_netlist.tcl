# ============================================================================
# scan_netlist.tcl: netlist and traced scan chains of a database
# ============================================================================

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_DIR)

if {![file exists $database]} {
    puts "FAIL  check-scan     $database does not exist"
    exit 1
}
file mkdir $out_dir

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Bond pads and cells without a signal pin (supply pads, pad fillers,
# corners, fill and decap) carry no logic and have no model
set physical_only {bondpad_70x70}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal_pins 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        lappend physical_only $master
    }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc pad_pin {block port pin} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set core_pin [[$iterm getInst] findITerm $pin]
        if {$core_pin ne "NULL"} {
            return $core_pin
        }
    }
    return NULL
}

set scan_out_pad [dict create]
for {set i 0} {$i < 4} {incr i} {
    set pin [pad_pin $block scan_out\[$i\] c2p]
    if {$pin ne "NULL"} {
        dict set scan_out_pad [[$pin getInst] getName] $i
    }
}

# The loads on a net that carry the scan path: scan inputs, lockup latch
# inputs and scan output pads. Buffers and delay cells that timing repair
# puts on the net are looked through.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set pin    [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    lappend loads $inst
                } elseif {$pin eq "D" && [string match sg13g2_dll* $master]} {
                    lappend loads $inst
                } elseif {$pin eq "c2p" && [dict exists $::scan_out_pad [$inst getName]]} {
                    lappend loads $inst
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                    set output [$inst findITerm X]
                    if {[$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return $loads
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_registers
    }
}

set chain_file [open $out_dir/chains.txt w]
set failures 0
set chained  0
set visited  [dict create]

for {set i 0} {$i < 4} {incr i} {
    set start [pad_pin $block scan_in\[$i\] p2c]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        puts "FAIL  chain $i       scan_in\[$i\] has no pad or no core net"
        incr failures
        continue
    }
    set net    [$start getNet]
    set length 0
    set first  ""
    set last   ""
    set end    ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "a net with [llength $loads] scan loads"
            break
        }
        set next [lindex $loads 0]
        if {[dict exists $scan_out_pad [$next getName]]} {
            set end [dict get $scan_out_pad [$next getName]]
            break
        }
        if {[dict exists $visited [$next getName]]} {
            set end "a loop at [$next getName]"
            break
        }
        dict set visited [$next getName] 1
        if {[$next findITerm SCD] ne "NULL"} {
            incr length
            if {$first eq ""} {
                set first [$next getName]
            }
            set last [$next getName]
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "an open output on [$next getName]"
            break
        }
    }
    if {![string is integer -strict $end]} {
        puts "FAIL  chain $i       scan_in\[$i\] ends at $end after $length registers"
        incr failures
        continue
    }
    incr chained $length
    puts [format "  chain %d  scan_in\[%d\] -> scan_out\[%d\]  %6d registers  first %s  last %s" \
        $i $i $end $length $first $last]
    puts $chain_file "$i $end $length"
}
close $chain_file

# Every scan register must sit in one of the traced chains
if {$chained != $scan_registers} {
    puts "FAIL  chains         $chained of $scan_registers scan registers are on a chain"
    incr failures
}

# Every scan register's SCE must be on scan_en, through buffers only, so that
# shift selects its scan input; shift mode's constraints rely on it
set scan_en_pin [pad_pin $block scan_en p2c]
set enabled [dict create]
if {$scan_en_pin ne "NULL" && [$scan_en_pin getNet] ne "NULL"} {
    set nets [list [$scan_en_pin getNet]]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next_nets {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "SCE" && [$inst findITerm SCD] ne "NULL"} {
                    dict set enabled [$inst getName] 1
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm X]
                    if {[$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
}
if {[dict size $enabled] != $scan_registers} {
    puts "FAIL  scan enable    [dict size $enabled] of $scan_registers scan registers have SCE on scan_en"
    incr failures
} else {
    puts "  [dict size $enabled] of $scan_registers scan registers have SCE on scan_en"
}
if {$failures > 0} {
    exit 1
}
puts "  $chained of $scan_registers scan registers on 4 chains"
