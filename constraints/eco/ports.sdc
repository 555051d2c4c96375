# Functional port budgets of release 1.2, against each clock at its pin (every port is a pad)

# ADC buses
set adc_inputs [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_clk -max 11.0 $adc_inputs
set_input_delay -clock adc_clk -min 2.0 $adc_inputs

# byte port
set byte_outputs [get_ports {bp_data[*] bp_valid bp_chan[*] bp_sof bp_eof}]
set_output_delay -clock bp_strobe -max 12.0 $byte_outputs
set_output_delay -clock bp_strobe -min 0.0 $byte_outputs
set_input_delay -clock bp_strobe -max 12.0 [get_ports bp_ready]
set_input_delay -clock bp_strobe -min 0.0 [get_ports bp_ready]

# The byte outputs change only on the clk edge that enters phase 1, one
# cycle after the strobe rises, and the host takes them at the next rising
# strobe, three cycles later. The testbench fails any change of these
# outputs on another edge.
set_multicycle_path 3 -setup -start -from [get_clocks clk] -to $byte_outputs
set_multicycle_path 2 -hold -start -from [get_clocks clk] -to $byte_outputs

# bp_ready is sampled only on the clk edge that enters phase 3, three cycles
# after the strobe edge that launches it. The testbench moves bp_ready at
# random within those 12 ns and checks every transfer.
set_multicycle_path 3 -setup -end -from [get_ports bp_ready] -to [get_clocks clk]
set_multicycle_path 2 -hold -end -from [get_ports bp_ready] -to [get_clocks clk]

# bp_strobe carries its own clock and no data, so this delay only marks the
# port as constrained. No path ends on it.
set_output_delay -clock clk 0.0 [get_ports bp_strobe]

# SPI
# The host works in mode 0 and changes spi_mosi and spi_cs_n only while
# spi_sclk is low, 0 to 45 ns after its falling edge. The chip samples
# spi_mosi on the next rising edge, and the fall of spi_cs_n releases the
# shift logic's clear, which is timed as recovery at that edge.
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -max 45.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs

# spi_miso leaves on a rising edge and the host samples it on the next one,
# with up to 45 ns of board delay and setup and no hold.
set_output_delay -clock spi_sclk -max 45.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n also reaches a clk-domain synchronizer. Its bound is the board's
# 45 ns plus one clk period, in place of the spi_sclk to clk bound, which
# would count the board's delay against a single clk period.
set_max_delay [expr {45.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]

# status and AGC
set slow_outputs [get_ports {stat_* agc[*]}]
set_output_delay -clock clk -max 12.0 $slow_outputs
set_output_delay -clock clk -min 0.0 $slow_outputs

# stat_* and agc change only on the clk edge that enters phase 1 and hold
# for four cycles, and the board samples them once every four cycles. The
# testbench fails any change of these outputs on another edge.
set_multicycle_path 4 -setup -from [get_clocks clk] -to $slow_outputs
set_multicycle_path 3 -hold -from [get_clocks clk] -to $slow_outputs

# reset
set_input_delay -clock clk -max 12.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# rst_n asserts asynchronously and is released through the reset
# synchronizers, so it is bounded rather than timed to an edge: the board's
# 12 ns plus one clk period for the release to reach every synchronizer.
set_max_delay [expr {12.0 + $clk_period}] -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers take the release, so there is no hold relation.
set_false_path -hold -from [get_ports rst_n]

# memory BIST enables
# A_BIST_EN has no timing arc in the SRAM Liberty, so the path from the
# BIST controller would go unchecked. One clk period matches the idle cycle
# that the controller keeps around each change.
set_max_delay $clk_period -to [get_pins */A_BIST_EN]
