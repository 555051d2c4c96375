# Straps from the core supply pads to the core ring
#
# pdngen's -connect_to_pads joins nothing here, because the supply pins of
# these pads lie 2 to 40 um inside the pad edge. Each core supply pad gets a
# 60 um strap to its own ring instead. VDD is the outer ring, so a VDD strap
# runs on TopMetal2 from the pad's TopMetal2 pin. A VSS strap has to cross
# the VDD ring, so it takes the other top metal from the one the ring uses
# on that side, and starts on the pad's TopMetal1 bus nearest the core.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set to_dbu ord::microns_to_dbu

# ring edges from the core edge outwards (flow/pdn.tcl): VSS 6 to 16 um,
# VDD 21 to 31 um
set ring_near [dict create VSS 6.0 VDD 21.0]
set ring_far [dict create VSS 16.0 VDD 31.0]

# pins, as distances from the pad's outer edge
set pin_start [dict create VDD 141.5 VSS 160.0]

# TopVia2 cuts on their 1.96 um pitch inside a rectangle, 1 um from its edges
proc via_array {swire via rect} {
  lassign $rect x0 y0 x1 y1
  set pitch [ord::microns_to_dbu 1.96]
  set margin [ord::microns_to_dbu 1.0]
  for {set x [expr {$x0 + $margin}]} {$x <= $x1 - $margin} {incr x $pitch} {
    for {set y [expr {$y0 + $margin}]} {$y <= $y1 - $margin} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net_name VDD }
    sg13g2_IOPadVss { set net_name VSS }
    default { continue }
  }
  regexp {^u_pad_([a-z]+)_} [$inst getName] -> side
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set box [$inst getBBox]

  # Strap from the pin to the far edge of the ring. Coordinates along the
  # strap run inwards from the die edge, across it over the pad's middle.
  set from [$to_dbu [dict get $pin_start $net_name]]
  set to_near [$to_dbu [dict get $ring_near $net_name]]
  set to_far [$to_dbu [dict get $ring_far $net_name]]
  switch $side {
    south {
      set strap [list [expr {[$box xMin] + 10000}] [expr {[$box yMin] + $from}] [expr {[$box xMax] - 10000}] [expr {[$core yMin] - $to_near}]]
      set ring [list [lindex $strap 0] [expr {[$core yMin] - $to_far}] [lindex $strap 2] [expr {[$core yMin] - $to_near}]]
      set bus [list [lindex $strap 0] [lindex $strap 1] [lindex $strap 2] [expr {[$box yMin] + 178000}]]
      set ring_layer TopMetal2
    }
    north {
      set strap [list [expr {[$box xMin] + 10000}] [expr {[$core yMax] + $to_near}] [expr {[$box xMax] - 10000}] [expr {[$box yMax] - $from}]]
      set ring [list [lindex $strap 0] [expr {[$core yMax] + $to_near}] [lindex $strap 2] [expr {[$core yMax] + $to_far}]]
      set bus [list [lindex $strap 0] [expr {[$box yMax] - 178000}] [lindex $strap 2] [lindex $strap 3]]
      set ring_layer TopMetal2
    }
    west {
      set strap [list [expr {[$box xMin] + $from}] [expr {[$box yMin] + 10000}] [expr {[$core xMin] - $to_near}] [expr {[$box yMax] - 10000}]]
      set ring [list [expr {[$core xMin] - $to_far}] [lindex $strap 1] [expr {[$core xMin] - $to_near}] [lindex $strap 3]]
      set bus [list [lindex $strap 0] [lindex $strap 1] [expr {[$box xMin] + 178000}] [lindex $strap 3]]
      set ring_layer TopMetal1
    }
    east {
      set strap [list [expr {[$core xMax] + $to_near}] [expr {[$box yMin] + 10000}] [expr {[$box xMax] - $from}] [expr {[$box yMax] - 10000}]]
      set ring [list [expr {[$core xMax] + $to_near}] [lindex $strap 1] [expr {[$core xMax] + $to_far}] [lindex $strap 3]]
      set bus [list [expr {[$box xMax] - 178000}] [lindex $strap 1] [lindex $strap 2] [lindex $strap 3]]
      set ring_layer TopMetal1
    }
  }

  # VDD always on TopMetal2. VSS on the top metal that the side's ring does not use.
  if {$net_name eq "VDD"} {
    set strap_layer TopMetal2
  } else {
    set strap_layer [expr {$ring_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
  }
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
  if {$strap_layer ne $ring_layer} {
    via_array $swire $via $ring
  }
  if {$net_name eq "VSS" && $strap_layer eq "TopMetal2"} {
    via_array $swire $via $bus
  }
}
