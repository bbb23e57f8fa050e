# ============================================================================
# func.sdc: tca_chip constraints in functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 8.145  [get_ports clk]
create_clock -name smp_clk  -period 24.437 [get_ports smp_clk]
create_clock -name spi_sclk -period 50.0   [get_ports spi_sclk]

# The formatter's mp_clk register toggles on every rising clk edge and drives
# the pad straight, so the host sees clk divided by two at the port. No
# register inside uses this clock
create_generated_clock -name mp_clk -source [get_ports clk] -divide_by 2 [get_ports mp_clk]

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

# Mission mode holds the reset synchronizer bypass and the scan enable off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation, board and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         10.0                          [all_outputs]

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Sample port
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {smp_a_i* smp_a_q* smp_b_i* smp_b_q*}]
set_input_delay -clock smp_clk -max 10.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0  $sample_inputs

# ----------------------------------------------------------------------------
# Record port
# ----------------------------------------------------------------------------

set record_outputs [get_ports {mp_data* mp_valid mp_epoch}]
set_output_delay -clock mp_clk -max 7.0 $record_outputs
set_output_delay -clock mp_clk -min 0.0 $record_outputs

# The port registers load, and take the core reset's clear, only on the
# falling clk edge inside the high phase of mp_clk, so the outputs change half
# a clk period after mp_clk rises. Each byte then has one and a half clk
# periods to the host's next rising edge, and holds half a clk period past it
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to $record_outputs
set_multicycle_path -hold  -start 1 -from [get_clocks clk] -to $record_outputs

# ----------------------------------------------------------------------------
# SPI port
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 20.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0  $spi_inputs

set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0  [get_ports spi_miso]

# spi_cs_n switches the spi_miso driver on and off. The host first samples
# the pin at the 33rd rising spi_sclk edge after spi_cs_n falls, and never
# after spi_cs_n rises, so two spi_sclk periods are ample
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -to [get_ports spi_miso]
set_multicycle_path -hold  1 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# The chip reset turns the spi_miso driver off at once and is released while
# spi_cs_n is high, so the host never samples the pin while this path switches
set_false_path -from [get_clocks clk] -to [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Scan port
# ----------------------------------------------------------------------------

# scan_en low makes every register ignore its scan input. scan_in keeps the
# tester's shift timing, which changes it at the clock edge, so that the flow's
# hold repair with scan_en released mends the first register of each chain
set_input_delay -clock clk 0.0 [get_ports scan_in*]

set_output_delay -clock clk 0.0 [get_ports scan_out*]

# scan_out carries nothing in this mode, so the scan outputs are timed in
# shift mode only
set_false_path -to [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Chip reset
# ----------------------------------------------------------------------------

# rst_n has no clock. Its release reaches the logic only through the chip
# reset synchronizer, so its delay into the two stages is bounded instead
set_max_delay 8.145 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk, smp_clk and spi_sclk
# ----------------------------------------------------------------------------

# Sample FIFO into clk: Gray write pointer and overflow toggle into two-stage
# synchronizers, and FIFO words read only once the synchronized pointer shows
# them written. One clk period bounds the pointer skew and the word's settling
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# Back to the write side: Gray read pointer into a two-stage synchronizer, and
# the chip and sample resets into the sample reset synchronizer
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# SPI requests into clk: a toggle into a two-stage synchronizer, with the
# address and data held in spi_sclk registers until the next transfer
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]

# SPI responses: a toggle into a two-stage synchronizer with the read data held
# behind it, and the chip reset, which is released while spi_sclk is stopped
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
