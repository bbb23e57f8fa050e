# TUMUT-TCA chip limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the estimate of 120,000 logic cells at three lanes,
# which replaced the first estimate of 32,000 once the full RTL was counted
cells = 240000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.145

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.145
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "mp_clk"
modes = ["func"]
period_ns = 16.29
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 20 MHz on every clock pad
[[timing.clock]]
name = "mp_clk"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Sample inputs against the forwarded sample clock
[[timing.port]]
name = "smp_a_*"
modes = ["func"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = "smp_b_*"
modes = ["func"]
input_ns = [2.0, 10.0]
against = "pin"

# Measurement port against the forwarded record clock
[[timing.port]]
name = "mp_data*"
modes = ["func"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = "mp_valid"
modes = ["func"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = "mp_epoch"
modes = ["func"]
output_ns = [0.0, 7.0]
against = "pin"

# SPI register port
[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 22.0]
against = "pin"

# Board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Sustained tracking throughput, one channel-sample per lane per cycle
[[goal]]
figure = "bench_lane_samples_per_kcycle"
min = 995

# Loop closure without contention
[[goal]]
figure = "bench_max_loop_closure_cycles"
max = 40

# Outline at 53% core utilization: the square die of about 2,948 um that the
# three-lane netlist gives, fixed from RTL freeze on
[[goal]]
figure = "die_area_um2"
min = 8520000
max = 8870000
