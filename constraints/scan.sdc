# Scan clock (shift and capture)

# Test mode switches the adc_clk and spi_sclk domains to clk, so clk is the
# only clock. bp_strobe is then plain data from the divider.
set clk_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]

# margins
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
