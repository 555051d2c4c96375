# Setup budget of a hold pass (eco/eco.mk runs it ahead of each hold repair)
#
# A pass loads one corner and one mode, so a hold pass cannot see the func
# mode's setup at the slow corner, where a delay cell costs most. This
# session reads the pass's input database at the slow corner in the func
# mode, on its extracted wires with the capacitance scaled as the passes
# scale it, and writes every endpoint and input port with less setup slack
# than ECO_SETUP_ROOM to ECO_BUDGET, a name and its slack a line, under a
# header that names the room. eco/passes.tcl keeps the hold repair off the
# listed ones whose hold is met. Each name is looked up as the repair looks
# it up before it is written, so that a name the repair cannot find stops
# the pass here.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(PROJECT_DIR)/constraints/eco/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# As flow/eco.tcl: the extraction reaches the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(ECO_BUDGET_SPEF)
read_spef $::env(ECO_BUDGET_SPEF)

set room $::env(ECO_SETUP_ROOM)
if {![string is double -strict $room] || $room <= 0} {
  error "eco budget: ECO_SETUP_ROOM is no positive figure: $room"
}
set tight [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $room -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $tight $name] || $slack < [dict get $tight $name]} {
    dict set tight $name $slack
  }
}
# A port that no path times reads a slack of exactly 0 (as in
# flow/port_hold.tcl), and is left out.
foreach port [all_inputs -no_clocks] {
  set slack [get_property $port slack_max]
  if {[string is double -strict $slack] && $slack != 0.0 && $slack < $room} {
    dict set tight [get_full_name $port] $slack
  }
}

source $::env(PROJECT_DIR)/eco/budget_object.tcl

set lines [list "# eco budget: func slow setup, room $room ns"]
foreach name [lsort [dict keys $tight]] {
  budget_object $name
  lappend lines [format "{%s} %.4f" $name [dict get $tight $name]]
}
set stream [open $::env(ECO_BUDGET).new w]
puts $stream [join $lines \n]
close $stream
file rename -force $::env(ECO_BUDGET).new $::env(ECO_BUDGET)
puts [format "eco budget: func slow, setup %.3f ns, %d endpoints and input ports under %s ns" \
  [sta::worst_slack -max] [dict size $tight] $room]
foreach name [lsort [dict keys $tight]] {
  puts [format "  %8.3f %s" [dict get $tight $name] $name]
}
