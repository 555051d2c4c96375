# Liberty timing model of the chip at one corner
#
# One session a corner, with only that corner's Liberty files loaded and
# its parasitics read, so that no other corner's view can enter the model.
# The constraints are the flat func SDC without set_driving_cell: the
# model's input arcs are tables over input slew, which a driving cell would
# fix to one value.
#
# Environment: VIEWS_ODB (final database), VIEWS_LIBS (the corner's Liberty
# files), VIEWS_SPEF (the corner's parasitics), VIEWS_SDC (constraints),
# VIEWS_CORNER (corner name), VIEWS_OUT (the Liberty file to write).

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1

# Every driver of a net with wires is annotated, or the model would hold
# estimates. Drivers of nets without wires (clock load cells with an open
# output, ports on the bond pad nets that abut their pad) are listed apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  puts "Error: cannot read report_parasitic_annotation"
  exit 1
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  puts "Error: partially annotated drivers: [string trim $annotation]"
  exit 1
}
set block [ord::get_db_block]
set wireless 0
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} continue
  set object [$block findITerm $name]
  if {$object eq "NULL"} {
    set object [$block findBTerm $name]
  }
  if {$object eq "NULL"} {
    puts "Error: unannotated driver $name not found in the database"
    exit 1
  }
  set net [$object getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    puts "Error: driver $name of net [$net getName], which has wires, has no parasitics"
    exit 1
  }
  incr wireless
}
if {$wireless != $unannotated} {
  puts "Error: $unannotated unannotated drivers reported, $wireless read"
  exit 1
}
puts "parasitics: every driver of a routed net annotated; $unannotated drivers of nets without wires"

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
puts "corner $::env(VIEWS_CORNER): worst setup slack [ns [sta::worst_slack_cmd max]] ns,\
  worst hold slack [ns [sta::worst_slack_cmd min]] ns (func constraints, no driving cell)"
write_timing_model -library_name muriqui_crx_$::env(VIEWS_CORNER) -cell_name muriqui_crx $::env(VIEWS_OUT)
puts "SCRIPT FINISHED"
