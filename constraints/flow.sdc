# Implementation constraints: func with the test pins free

source constraints/clocks.sdc

# mode pins
# test_mode selects the clock muxes and the reset bypass, so it is held at
# the functional value. scan_en and bist_en stay free, so that scan shift
# paths get hold repair and the BIST paths are built at 140 MHz.
set_case_analysis 0 [get_ports test_mode]

source constraints/board.sdc
source constraints/ports.sdc

# test enables
# Both are static in every mode. Timing them as clk inputs with no board
# delay gives their fanout trees a full cycle in the flow.
set test_enables [get_ports {scan_en bist_en}]
set_input_delay -clock clk -max 0.0 $test_enables
set_input_delay -clock clk -min 0.0 $test_enables
