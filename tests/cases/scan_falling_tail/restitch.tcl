# ============================================================================
# restitch.tcl: falling-edge chain head moved to the chain's tail
# ============================================================================

# A bad input for check-scan. The record port registers, which clk clocks on
# its falling edge through an inverter, are taken off the head of their
# chain and put behind its last rising-edge register. The first of them
# then takes that register's new bit half a cycle after it, so the chain
# holds one bit less than it has registers and check-scan must fail on it.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc pad_pin {block port pin} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set core_pin [[$iterm getInst] findITerm $pin]
        if {$core_pin ne "NULL"} {
            return $core_pin
        }
    }
    error "no pad pin $pin on $port"
}

proc falling_edge {register} {
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]}]
}

# The scan input or the chain's scan output pin that a net feeds, through
# the buffers that timing repair put on it. A record port register also
# feeds its own output pad, which is not part of the chain.
proc scan_load {net scan_out} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" || $iterm eq $scan_out} {
            return $iterm
        } elseif {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            set load [scan_load [[[$iterm getInst] findITerm X] getNet] $scan_out]
            if {$load ne ""} {
                return $load
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chain with a falling-edge head
# ----------------------------------------------------------------------------

set found 0
for {set i 0} {$i < 4 && !$found} {incr i} {
    set scan_in  [pad_pin $block scan_in\[$i\] p2c]
    set scan_out [pad_pin $block scan_out\[$i\] c2p]
    set head     [[scan_load [$scan_in getNet] $scan_out] getInst]
    set found    [falling_edge $head]
}
if {!$found} {
    error "no chain starts with a falling-edge register"
}

set chain {}
set load [scan_load [$scan_in getNet] $scan_out]
while {$load ne $scan_out} {
    if {$load eq ""} {
        error "the chain from scan_in\[[expr {$i - 1}]\] breaks after [llength $chain] registers"
    }
    lappend chain [$load getInst]
    set load [scan_load [[[$load getInst] findITerm Q] getNet] $scan_out]
}

set head_length 0
while {[falling_edge [lindex $chain $head_length]]} {
    incr head_length
}
set last_head  [lindex $chain [expr {$head_length - 1}]]
set first_rise [lindex $chain $head_length]
set last_rise  [lindex $chain end]
puts "chain [expr {$i - 1}]: [llength $chain] registers, $head_length falling-edge registers moved to the tail"

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# Each pin takes the net, buffers and all, that fed another one
set from_scan_in   [[$head findITerm SCD] getNet]
set from_last_head [[$first_rise findITerm SCD] getNet]
set from_last_rise [$scan_out getNet]

[$head findITerm SCD] disconnect
[$first_rise findITerm SCD] disconnect
$scan_out disconnect

[$first_rise findITerm SCD] connect $from_scan_in
[$head findITerm SCD] connect $from_last_rise
$scan_out connect $from_last_head

write_db $::env(FAULT_DB)
