# SPEF of the final database at each corner
#
# One extraction with the kit's OpenRCX rules, then one SPEF a corner with
# its capacitance scale. The flow's set_layer_rc leaves the database's cut
# layers at its own via resistances, so the cuts get the resistances of the
# kit's technology LEF again before the extraction.
#
# Environment: VIEWS_ODB (final database), VIEWS_RULES (OpenRCX rules),
# VIEWS_TECH_LEF (the kit's technology LEF), VIEWS_SPEF_CORNERS (a list of
# "name scale" pairs, the typical corner first, scale 1), VIEWS_OUT (folder).

foreach name {VIEWS_ODB VIEWS_RULES VIEWS_TECH_LEF VIEWS_SPEF_CORNERS VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

# cut resistances of the kit's technology LEF, in ohm a cut
proc lef_cut_resistances {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  set layer ""
  set cut 0
  foreach line [split $text \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
      set layer ""
    }
  }
  return $found
}

read_db $::env(VIEWS_ODB)

set cuts [lef_cut_resistances $::env(VIEWS_TECH_LEF)]
set tech [ord::get_db_tech]
set count 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set name [$layer getName]
  if {![dict exists $cuts $name]} {
    puts "Error: no resistance for cut layer $name in $::env(VIEWS_TECH_LEF)"
    exit 1
  }
  puts "cut $name: [$layer getResistance] ohm in the database, [dict get $cuts $name] ohm in the kit"
  $layer setResistance [dict get $cuts $name]
  incr count
}
if {$count == 0} {
  puts "Error: no cut layers"
  exit 1
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RULES)

# adjust_rc scales the extracted values, each time from the extraction, so
# the factor is the corner's own. The read-back compares the corners' totals.
foreach {corner scale} $::env(VIEWS_SPEF_CORNERS) {
  adjust_rc -cc_factor $scale -gndc_factor $scale -res_factor 1.0
  write_spef $::env(VIEWS_OUT)/muriqui_crx.$corner.spef
  puts "spef $corner: capacitance x $scale"
}
puts "SCRIPT FINISHED"
