# Read-back of the LEF abstract by OpenROAD
#
# Reads the kit's technology LEF and the abstract, and checks the macro:
# its pins are the netlist's ports (VIEWS_PORTS), each pin has shapes on the
# top metal only, and no obstruction on a pin's layer overlaps a pin shape.
# Prints one summary line; any failure exits with status 1.
#
# Environment: VIEWS_TECH_LEF, VIEWS_LEF, VIEWS_TOP, VIEWS_PORTS.

foreach name {VIEWS_TECH_LEF VIEWS_LEF VIEWS_TOP VIEWS_PORTS} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
if {[catch {
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $::env(VIEWS_LEF)
} message]} {
  puts "Error: $message"
  exit 1
}

set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(VIEWS_TOP)]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "Error: no macro $::env(VIEWS_TOP) in $::env(VIEWS_LEF)"
  exit 1
}

set top_layer ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { set top_layer [$layer getName] }
}

set pins {}
set shapes {}
foreach mterm [$master getMTerms] {
  lappend pins [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $top_layer} {
        puts "Error: pin [$mterm getName] has a shape on $layer"
        exit 1
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set missing [lmap port $::env(VIEWS_PORTS) { if {$port in $pins} continue; set port }]
set extra [lmap pin $pins { if {$pin in $::env(VIEWS_PORTS)} continue; set pin }]
if {[llength $missing] || [llength $extra]} {
  puts "Error: ports without a pin: $missing; pins without a port: $extra"
  exit 1
}

set overlaps 0
set obstructions 0
foreach box [$master getObstructions] {
  incr obstructions
  set layer [[$box getTechLayer] getName]
  foreach shape $shapes {
    lassign $shape pin_layer x0 y0 x1 y1
    if {$pin_layer eq $layer && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr overlaps
    }
  }
}
if {$overlaps} {
  puts "Error: $overlaps obstructions overlap pin shapes"
  exit 1
}
set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "lef: macro [$master getName] [format %.3f $width] x [format %.3f $height] um, [llength $pins] pins\
  equal to the netlist's ports, [llength $shapes] pin shapes on $top_layer, $obstructions obstructions, none over a pin"
