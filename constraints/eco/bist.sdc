# Mode bist of release 1.2: March C- over the ten macros at 140 MHz

source constraints/clocks.sdc

# mode pins
# Static pins that select the mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports bist_en]

source constraints/board.sdc
source constraints/eco/ports.sdc
