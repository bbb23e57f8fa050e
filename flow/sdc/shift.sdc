# ============================================================================
# shift.sdc: tca_chip constraints in scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock pads with one 20 MHz clock, so the clocks
# are in phase and every path between them is timed
create_clock -name clk      -period 50.0 [get_ports clk]
create_clock -name smp_clk  -period 50.0 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The flow sets clock_tree_built once the tree exists; the clocks stay ideal
# before that
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift selects the scan input of every register and hands the resets to
# rst_n past their synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the chip reset and the SPI shift reset off while shifting
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports spi_cs_n]

# ----------------------------------------------------------------------------
# Variation, board and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         10.0                          [all_outputs]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Tester timing
# ----------------------------------------------------------------------------

set_input_delay -clock clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0  [get_ports scan_in*]

set tester_outputs [get_ports {scan_out* mp_clk mp_data* mp_valid mp_epoch}]
set_output_delay -clock clk -max 10.0 $tester_outputs
set_output_delay -clock clk -min 0.0  $tester_outputs

set sample_inputs [get_ports {smp_a_i* smp_a_q* smp_b_i* smp_b_q*}]
set_input_delay -clock smp_clk -max 10.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0  $sample_inputs

set_input_delay  -clock spi_sclk -max 10.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sclk -min 0.0  [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Crossings between clk, smp_clk and spi_sclk
# ----------------------------------------------------------------------------

# The tester's one clock puts the three clocks in phase, so the functional
# crossings between them, which func mode bounds without a hold check, are
# timed here as if synchronous. Each ends on the D input of a scan register,
# whose next state is SCD while SCE is high (Liberty function
# "(SCE*SCD)+(!SCE*D)"), and scan_en holds SCE high throughout shift
# (check-scan checks that every scan register's SCE is on scan_en). Their
# hold checks are therefore left out as in func mode. The chains' own
# crossings end on scan inputs and lockup latches and keep their checks.
proc scan_data_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin lib_pin_name] eq "D"
            && [string match sg13g2_sdf* [get_property $cell ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
foreach {from to} {smp_clk clk  clk smp_clk  spi_sclk clk  clk spi_sclk} {
    set_false_path -hold -from [get_clocks $from] -to [scan_data_pins $to]
}
