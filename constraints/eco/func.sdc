# Mode func of release 1.2: the receiver at 140 MHz

source constraints/clocks.sdc

# mode pins
# Static pins that select the mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/board.sdc
source constraints/eco/ports.sdc
