# ============================================================================
# clock_groups.tcl: clk's sinks grouped by the pin ahead of which each group
# is balanced
# ============================================================================

# The pin ahead of which a sink's group is delayed, and whether the sink
# sees the clock inverted: an SRAM's clock pin, a clock gate's input, the
# register tree's top buffer or a record port buffer
proc clock_group_entry {iterm} {
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        return [list "[$inst getName]/[[$iterm getMTerm] getName]" 0]
    }
    set net    [$iterm getNet]
    set parity 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            return [list "[$inst getName]/CLK" $parity]
        } elseif {[string match clkbuf_regs_* [$inst getName]]
                  || [$inst getName] in {record_port_north record_port_south record_port_divider}} {
            return [list "[$inst getName]/A" $parity]
        } elseif {[string match sg13g2_inv_* $master]} {
            set parity [expr {!$parity}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# clk's registers and SRAM clock pins by group: entry -> list of {pin parity}
proc clock_groups {} {
    set sinks [all_registers -clock clk -clock_pins]
    foreach macro [get_cells -filter "ref_name=~RM_IHPSG13_*"] {
        foreach pin [get_pins -of_objects $macro] {
            if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
                lappend sinks $pin
            }
        }
    }
    set groups [dict create]
    foreach pin $sinks {
        set entry [clock_group_entry [sta::sta_to_db_pin $pin]]
        if {$entry ne ""} {
            dict lappend groups [lindex $entry 0] [list $pin [lindex $entry 1]]
        }
    }
    return $groups
}
