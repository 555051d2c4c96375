# Mode capture of release 1.2: one capture clock at 20 MHz

source constraints/scan.sdc

# mode pins
# Static pins that select the mode. scan_en stays free and keeps its tester
# budget, so its fall from shift to capture is timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source constraints/board.sdc
source constraints/eco/tester.sdc
