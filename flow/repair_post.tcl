# Post-placement repair, after
# repair_timing can string rebuffer cells into long single-fanout chains on
# a side path (60 in a row, 5.7 ns, on the matched filter) and then fail on
# it. Runs of eight or more such cells go, and their paths are repaired
# again by sizing alone. Shorter runs are real repairs and stay.
proc single_load {name} {
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]
  if {[llength $loads] != 1} {
    return ""
  }
  set load [get_full_name [get_cells -of_objects $loads]]
  return [expr {[string match rebuffer* $load] ? $load : ""}]
}

set next [dict create]
set has_previous [dict create]
foreach inst [get_cells rebuffer*] {
  set name [get_full_name $inst]
  set load [single_load $name]
  if {$load ne ""} {
    dict set next $name $load
    dict set has_previous $load 1
  }
}

set chained {}
foreach start [dict keys $next] {
  if {[dict exists $has_previous $start]} continue
  set run [list $start]
  while {[dict exists $next [lindex $run end]]} {
    lappend run [dict get $next [lindex $run end]]
  }
  if {[llength $run] >= 8} {
    lappend chained {*}$run
  }
}

puts "repair: removing [llength $chained] rebuffer cells in runs of eight or more"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap" -repair_tns 100
  detailed_placement
  estimate_parasitics -placement
}
