# Port hold after global routing, one mode and corner a session
# With both corners loaded, OpenSTA gives the forwarded bp_strobe the slow
# corner's latency in fast-corner checks, so the flow's repair read -4.2 ns
# on the byte port, where the fast corner alone has -0.3 ns, and could not
# repair it. The flow SDC also never times test mode, where the tester's
# inputs come with no delay and the adc_clk and spi_sclk domains run on clk
# behind their muxes, 2 ns after the port. repair_timing never buffers
# between a pad and its port. Each pass reads one corner and one mode's own
# SDC, as sign-off does, and puts a delay cell at the pad of every port that
# misses hold, one more each round.

set corner $::env(HOLD_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_INPUT)
read_sdc $::env(PROJECT_DIR)/constraints/$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(PROJECT_DIR)/flow/route_pre.tcl
global_route
estimate_parasitics -global_routing
puts [format "hold %s %s before: setup %.3f ns, hold %.3f ns (total %.3f ns)" $::env(HOLD_MODE) $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

source $::env(PROJECT_DIR)/flow/port_hold.tcl
set block [ord::get_db_block]
for {set round 0} {$round < 4} {incr round} {
  set late [late_hold_ports $::env(HOLD_SLACK_MARGIN)]
  if {![llength $late]} break
  puts "hold: delay cells at the pads of [join $late {, }]"
  global_route -start_incremental
  foreach name $late {
    pad_delay_cell $block $name port_hold_$::env(HOLD_MODE)_${corner}_${round}_[regsub -all {\W} $name _]
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

puts [format "hold %s %s after: setup %.3f ns, hold %.3f ns (total %.3f ns)" $::env(HOLD_MODE) $corner \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
report_checks -path_delay min -group_path_count 5 -format end

clock_pad_guides
clock_trunk_guides
write_db $::env(HOLD_OUTPUT)
