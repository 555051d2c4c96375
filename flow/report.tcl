# Timing of one stage's database in one mode and corner, clocks propagated
# PARASITICS is placement, global (from the global route) or a SPEF file.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C sg13g2_io_fast_1p32V_3p6V_m40C}]
lassign [dict get $views $corner] cells macros pads
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_db $::env(ODB)
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global {
    source flow/route_pre.tcl
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default { read_spef $::env(PARASITICS) }
}

puts "mode $::env(MODE), corner $corner, parasitics $::env(PARASITICS)"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout -format end
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3
