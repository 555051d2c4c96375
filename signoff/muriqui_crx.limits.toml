# Muriqui-CRX chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 32,000 cells, as a ceiling
cells = 64000

# 2% static drop at 1.25 times peak-load power is 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to TopMetal1; TopMetal2 carries only the grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# filled chip
[decks]
density = true

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.142

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 50.0

[[timing.clock]]
name = "bp_strobe"
modes = ["func", "bist"]
period_ns = 28.568

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 25.0

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]

# ADC bus against adc_clk
[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func", "bist"]
input_ns = [2.0, 11.0]

# byte port against its forwarded strobe
[[timing.port]]
name = ["bp_data*", "bp_valid", "bp_ready", "bp_chan*", "bp_sof", "bp_eof"]
modes = ["func", "bist"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# SPI against spi_sclk
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# status, AGC and reset against clk, every fourth cycle
[[timing.port]]
name = ["stat_*", "agc*", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# tester timing at the 20 MHz scan clock
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# board: a mid-size driver on every input, 5 pF on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

# peak load: the workload's sustained part, from its first delivered frame
[power]
from_ns = "sustained_start_ns"

# sustained throughput: one decoded bit every 28 core cycles at 5 Msym/s
[[goal]]
figure = "bench_cycles_per_bit"
max = 28.0

# outline at RTL freeze: a square die of 2,306 um, set by 52% core
# utilization of the scan-inserted netlist, which needs more than the
# 2,261 um pad ring
[[goal]]
figure = "die_area_um2"
max = 5317636.0
