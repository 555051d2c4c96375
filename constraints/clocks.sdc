# Functional clocks and their crossings (func, bist and the flow)

# core clock
set clk_period 7.142
create_clock -name clk -period $clk_period [get_ports clk]

# ADC sample clock, asynchronous to clk
create_clock -name adc_clk -period 25.0 [get_ports adc_clk]

# SPI clock, asynchronous to clk and running only during a transfer
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded byte-port strobe. It is defined on the output port, after the
# pad, because a generated clock on the divider's own register stops the
# clock tree builder, and the host times the byte port against this pin.
create_generated_clock -name bp_strobe -source [get_ports clk] -divide_by 4 [get_ports bp_strobe]

# clock muxes
# In every functional mode test_mode holds the muxes of the adc_clk and
# spi_sclk domains on their functional input. OpenSTA's clock network does
# not follow that constant, so the test clock's arc through each mux is
# disabled as well.
set_disable_timing -from A1 -to X [get_cells -filter "ref_name == sg13g2_mux2_1" *.u_cell]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ADC sample FIFO
# Gray pointers, the overflow toggle and the FIFO words read behind the
# synchronized write pointer cross here. One clk period bounds the skew
# between pointer bits, and the words are stable for two cycles before use.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]
# The synchronizers settle these crossings, so there is no hold relation.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI request and acknowledge
# The request and acknowledge toggles pass sync_2ff, and the command and
# held read word stay stable until the other side has seen the toggle. One
# clk period keeps every crossing shorter than the synchronizer's wait.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# The synchronizers settle these crossings, so there is no hold relation.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
