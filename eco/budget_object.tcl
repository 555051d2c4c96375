# The pin or port of a name in a setup budget (eco/budget.tcl), looked up as
# the timer names it, with brackets escaped for the ECO's new registers.
proc budget_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $object] != 1} {
    error "eco budget: [llength $object] objects for $name"
  }
  return $object
}
