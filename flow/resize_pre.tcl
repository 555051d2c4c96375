# Placement repair, before
# repair_design leaves nets that case analysis holds constant alone, so the
# pad net of test_mode (13 loads, 3.0 ns of slew) would never be buffered.
# The constant is lifted for this session only; the clock muxes stay
# disabled on their test input by the SDC.
unset_case_analysis [get_ports test_mode]
