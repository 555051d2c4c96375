# Grid stripes clear of the pad straps
# A core stripe that pdngen extends to the ring can run over a pad strap of
# the other supply on the same layer. On the south side a VDD stripe on
# TopMetal1 crossed the VSS strap there, a short that sign-off's routing
# check found (run 010). The stripe is cut back to start 5 um past the strap,
# and its vias on the part removed go with it. It stays joined to its net
# through the TopMetal2 stripes that cross it.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clearance [expr {5 * $units}]

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# vias of a net to one layer inside a rectangle
proc remove_vias {net layer rect} {
  lassign $rect x1 y1 x2 y2
  foreach swire [$net getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia] || [$via xMin] >= $x2 || [$via xMax] <= $x1 || [$via yMin] >= $y2 || [$via yMax] <= $y1} continue
      set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
      if {[$definition getTopLayer] eq $layer || [$definition getBottomLayer] eq $layer} {
        odb::dbSBox_destroy $via
      }
    }
  }
}

# wires of each supply net, by layer
set shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list $net $swire $box]
      }
    }
  }
}

# Cuts are found first and made after, so that no wire is read once it
# has been replaced.
set cuts [dict create]
foreach stripe $shapes {
  lassign $stripe net swire box
  set layer [$box getTechLayer]
  set vertical [expr {[$box getDY] > [$box getDX]}]
  foreach other $shapes {
    lassign $other other_net other_swire strap
    if {$other_net eq $net || [$strap getTechLayer] ne $layer} continue
    if {![overlaps $box $strap]} continue

    # only a narrow stripe whose end runs over a wider strap is cut
    set width [expr {min([$box getDX], [$box getDY])}]
    set strap_width [expr {min([$strap getDX], [$strap getDY])}]
    if {$width >= $strap_width} continue
    if {[dict exists $cuts $box]} {
      lassign [dict get $cuts $box] - - - kept removed
      lassign $kept x1 y1 x2 y2
    } else {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      set removed {}
    }
    if {$vertical && [$strap yMax] < $y2 && [$strap yMin] <= $y1} {
      set cut [list $x1 $y1 $x2 [expr {[$strap yMax] + $clearance}]]
      set y1 [lindex $cut 3]
    } elseif {$vertical && [$strap yMin] > $y1 && [$strap yMax] >= $y2} {
      set cut [list $x1 [expr {[$strap yMin] - $clearance}] $x2 $y2]
      set y2 [lindex $cut 1]
    } elseif {!$vertical && [$strap xMax] < $x2 && [$strap xMin] <= $x1} {
      set cut [list $x1 $y1 [expr {[$strap xMax] + $clearance}] $y2]
      set x1 [lindex $cut 2]
    } elseif {!$vertical && [$strap xMin] > $x1 && [$strap xMax] >= $x2} {
      set cut [list [expr {[$strap xMin] - $clearance}] $y1 $x2 $y2]
      set x2 [lindex $cut 0]
    } else {
      error "grid_trim: [$net getName] stripe crosses the [$other_net getName] strap in its middle on [$layer getName] ([$box xMin] [$box yMin] [$box xMax] [$box yMax] against [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax])"
    }

    lappend removed $cut
    dict set cuts $box [list $net $swire $layer [list $x1 $y1 $x2 $y2] $removed]
    puts [format "grid_trim: %s stripe on %s runs over the %s strap at %.2f %.2f um" [$net getName] \
      [$layer getName] [$other_net getName] [expr {double([$strap xMin]) / $units}] \
      [expr {double([$strap yMin]) / $units}]]
  }
}

set trimmed 0
dict for {box cut_data} $cuts {
  lassign $cut_data net swire layer kept removed
  lassign $kept x1 y1 x2 y2

  foreach cut $removed {
    remove_vias $net $layer $cut
  }
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
  puts [format "grid_trim: %s stripe on %s now %.2f %.2f %.2f %.2f um" [$net getName] [$layer getName] \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] \
    [expr {double($y2) / $units}]]
  incr trimmed
}
puts "grid_trim: $trimmed stripes cut"

# Straps with a slit
# The pad straps are 54 to 60 um wide, and the kit wants a slit in any
# metal wider than 30 um (Slt.c). Each strap becomes two halves with a 5 um
# gap along its length, and the vias in the gap are removed. The halves are
# 24.5 to 27.5 um wide and run more than 50 um side by side, so on TopMetal2
# their gap is the kit's recommended space beside a line wider than 5 um
# over such a run (TM2.bR, 5 um); the kit's minimum slit width is 2.8 um
# (Slt.a). A strap on the west or east side is shorter than it is wide, so
# its direction comes from the die edge it starts at.
set gap [expr {5 * $units}]
set slit_width [expr {30 * $units}]
set die [$block getDieArea]
set slits 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set wide {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && min([$box getDX], [$box getDY]) > $slit_width} {
        lappend wide [list $swire $box]
      }
    }
  }
  foreach item $wide {
    lassign $item swire box
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2

    # A strap runs from its pad's die edge inwards, and the slit runs with it.
    set to_side [expr {min(($x1 + $x2) / 2 - [$die xMin], [$die xMax] - ($x1 + $x2) / 2)}]
    set to_end [expr {min(($y1 + $y2) / 2 - [$die yMin], [$die yMax] - ($y1 + $y2) / 2)}]
    if {$to_end < $to_side} {
      set middle [expr {($x1 + $x2) / 2}]
      set halves [list [list $x1 $y1 [expr {$middle - $gap / 2}] $y2] [list [expr {$middle + $gap / 2}] $y1 $x2 $y2]]
      set slit [list [expr {$middle - $gap / 2 - $units / 2}] $y1 [expr {$middle + $gap / 2 + $units / 2}] $y2]
    } else {
      set middle [expr {($y1 + $y2) / 2}]
      set halves [list [list $x1 $y1 $x2 [expr {$middle - $gap / 2}]] [list $x1 [expr {$middle + $gap / 2}] $x2 $y2]]
      set slit [list $x1 [expr {$middle - $gap / 2 - $units / 2}] $x2 [expr {$middle + $gap / 2 + $units / 2}]]
    }
    remove_vias $net $layer $slit
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    foreach half $halves {
      odb::dbSBox_create $swire $layer {*}$half $type
    }
    incr slits
  }
}
puts "grid_trim: $slits straps slit"

# TopVia2 arrays that overlap
# Where a core stripe on TopMetal2 meets the ring under a pad strap, pdngen's
# via array and the strap's own array lie over each other with their cuts
# 0.6 um apart (TV2.a, TV2.b). The strap's array is kept.
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set strap_vias {}
  set grid_vias {}
  foreach swire [$net getSWires] {
    foreach via [$swire getWires] {
      if {![$via isVia]} continue
      if {[$via getTechVia] ne "NULL"} {
        lappend strap_vias $via
      } elseif {[[[$via getBlockVia] getTopLayer] getName] eq "TopMetal2"} {
        lappend grid_vias $via
      }
    }
  }
  foreach via $grid_vias {
    foreach strap_via $strap_vias {
      if {[overlaps $via $strap_via]} {
        odb::dbSBox_destroy $via
        incr removed
        break
      }
    }
  }
}
puts "grid_trim: $removed grid vias under strap vias removed"
