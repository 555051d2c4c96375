# LEF abstract of the chip, with the bond pads as its pins
#
# Each port's pins become the openings of its bond pads on the top metal:
# the database keeps the ports on TopMetal1 for the router, while a bond
# wire lands on TopMetal2 through the passivation opening. The openings are
# those that scripts/views/gds.py read from the final GDS. The database is
# changed in this session only and is not written back.
#
# Environment: VIEWS_ODB (final database), VIEWS_OPENINGS (opening boxes,
# one "x0 y0 x1 y1" line in um each), VIEWS_OUT (the LEF to write).

foreach name {VIEWS_ODB VIEWS_OPENINGS VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# the top metal: the highest routing layer
set top_layer NULL
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set top_layer $layer
  }
}

set handle [open $::env(VIEWS_OPENINGS)]
set openings {}
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lappend openings [lmap value $line { ord::microns_to_dbu $value }]
  } elseif {[string trim $line] ne ""} {
    puts "Error: unreadable opening line: $line"
    exit 1
  }
}
close $handle

# the one opening inside a bond pad
proc opening_of {inst} {
  set box [$inst getBBox]
  set found {}
  foreach opening $::openings {
    lassign $opening x0 y0 x1 y1
    if {$x0 >= [$box xMin] && $y0 >= [$box yMin] && $x1 <= [$box xMax] && $y1 <= [$box yMax]} {
      lappend found $opening
    }
  }
  if {[llength $found] != 1} {
    puts "Error: bond pad [$inst getName] holds [llength $found] openings"
    exit 1
  }
  return [lindex $found 0]
}

set pads 0
set used {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set bond_pads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "COVER"} {
      lappend bond_pads $inst
    }
  }
  if {![llength $bond_pads]} {
    puts "Error: port [$bterm getName] has no bond pad"
    exit 1
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach inst $bond_pads {
    lassign [opening_of $inst] x0 y0 x1 y1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    dict set used [$inst getName] 1
    incr pads
  }
}
if {$pads != [llength $openings]} {
  puts "Error: $pads bond pads on ports, [llength $openings] openings in the GDS"
  exit 1
}
puts "lef: [llength [$block getBTerms]] ports, $pads bond pads as pins on [$top_layer getName]"

write_abstract_lef $::env(VIEWS_OUT)
puts "SCRIPT FINISHED"
