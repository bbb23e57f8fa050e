# ============================================================================
# record_balance.tcl: the record port registers against the clk tree, on
# global routes
# ============================================================================

# Sign-off holds the registers on port paths within 0.5 ns of the mean clock
# arrival of their clock. The tree stage balances the record port halves on
# placement estimates, which overrate the long branch wires along the east
# edge: in run route-s2 the port registers arrived 2.77 to 2.87 ns at the
# slow corner on extracted wires, against a mean of 3.40 ns over all clk
# registers (clocks, port_skew). Here, on the global routes, each half gets
# balance buffers ahead of its buffer until its mean meets the mean of the
# rising-edge clk registers. Halves that arrive late are reported only.
#
# The caller has loaded the routes' parasitics and legalized the placement
# once in the session, which insert_buffer needs; the new buffers are placed
# beside the half's buffer and legalized and routed by the caller.

proc record_balance_mean {pins offset} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise] - $offset}]
    }
    return [expr {$sum / max(1, [llength $pins])}]
}

# The clock pins of the falling-edge registers behind a half's buffer: each
# is fed by an inverter of its own on the buffer's net
proc record_balance_sinks {half} {
    set pins {}
    set inst [[ord::get_db_block] findInst $half]
    if {$inst eq "NULL"} {
        utl::error FLW 641 "No record port buffer $half."
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
    }
    return $pins
}

proc record_port_balance {step tolerance} {
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    set core [record_balance_mean [all_registers -rise_clock [get_clocks clk] -clock_pins] 0.0]
    set added 0
    foreach half {record_port_north record_port_south} {
        set sinks [record_balance_sinks $half]
        set mean  [record_balance_mean $sinks $half_period]
        set count [expr {int(floor(($core - $mean) / $step + 0.5))}]
        puts [format "Record port %s: %d registers at %.3f ns, clk registers' mean %.3f ns" \
            $half [llength $sinks] $mean $core]
        if {$core - $mean <= $tolerance || $count < 1} {
            continue
        }
        set input [[[ord::get_db_block] findInst $half] findITerm A]
        lassign [$input getAvgXY] -> x y
        for {set i 0} {$i < $count} {incr i} {
            set index [incr ::record_balance_index]
            insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins $half/A] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name record_balance_$index -net_name record_balance_net_$index
        }
        incr added $count
        puts [format "Record port %s: %d balance buffers of %.3f ns ahead" $half $count $step]
    }
    return $added
}
set ::record_balance_index 0
