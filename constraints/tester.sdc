# Tester budgets at the 20 MHz scan clock (shift and capture)

set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 20.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 20.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
