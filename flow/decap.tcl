# Decoupling cells in the free sites of the rows, before the plain fill
#
# The chip had no decoupling cells: the rows were closed with plain fill,
# since the kit's decap cells were thought to break M1.b. They do not: every
# cell of the kit keeps its Metal1 at least 0.105 um from its left and right
# edges and the decap cells 0.13 um, and the kit's Metal1 deck found nothing
# with 67,514 decap cells in the free sites of run 011's routed chip, which
# then also passed sign-off's LVS. The decap cells add 2,981 pF between VDD
# and VSS (gate area times oxide capacitance), against about 685 pF in the
# chip before (integration notes, section Supplies).
#
# place_decaps places the kit's decap cells in the gaps between the placed
# cells, sg13g2_decap_8 first, then sg13g2_decap_4 in what is left, and
# keeps a decap cell only if none of its Metal1 shapes comes nearer than
# Metal1 space (M1.b, 0.18 um) to a Metal1 shape of a routed signal net.
# Fill cells go in after detailed routing, so the router never saw them:
# plain fill has Metal1 only in its rails, a decap cell also between them.
# The plain fill then fills the rest of the rows.
#
# The result depends only on the database: filler_placement fills the rows
# in order and the check removes the same cells every time.
#
# usage, in a session with the routed database loaded and its fill removed:
#   source flow/decap.tcl
#   place_decaps {sg13g2_decap_8 sg13g2_decap_4} sg13g2_fill_1
#   filler_placement $::env(FILL_CELLS)

namespace eval decap {
  variable bin 10000
}

# Metal1 boxes of the routed signal nets, as {xl yl xh yh} lists in a dict of
# bins keyed by "column,row" of a grid of decap::bin database units.
proc decap::routed_metal1 {block layer} {
  set found [dict create]
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set on_layer 0
    set last {}
    set width [$layer getWidth]
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      switch -- $op \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set on_layer [expr {[[$decoder getLayer] getName] eq [$layer getName]}]
          set last {}
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {$on_layer && [llength $last]} {
            set half [expr {$width / 2}]
            lassign $last x0 y0
            lassign $point x1 y1
            decap::add_box found [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
              [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
            incr count
          }
          set last $point
        } \
        $odb::dbWireDecoder_TECH_VIA {
          set via [$decoder getTechVia]
          lassign $last x y
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getName] eq [$layer getName]} {
              decap::add_box found [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
              incr count
            }
          }
          set on_layer [expr {[[$decoder getLayer] getName] eq [$layer getName]}]
        } \
        $odb::dbWireDecoder_VIA {
          set via [$decoder getVia]
          lassign $last x y
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getName] eq [$layer getName]} {
              decap::add_box found [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
              incr count
            }
          }
          set on_layer [expr {[[$decoder getLayer] getName] eq [$layer getName]}]
        } \
        $odb::dbWireDecoder_RECT {
          if {$on_layer} {
            lassign $last x y
            lassign [$decoder getRect] dxl dyl dxh dyh
            decap::add_box found [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]
            incr count
          }
        }
    }
  }
  rename $decoder ""
  return [list $count $found]
}

proc decap::add_box {name xl yl xh yh} {
  variable bin
  upvar $name found
  for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
    for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
      dict lappend found $i,$j [list $xl $yl $xh $yh]
    }
  }
}

# Metal1 boxes of an instance in chip coordinates, from its master's pins
# and obstructions.
proc decap::instance_metal1 {inst layer} {
  set master [$inst getMaster]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] { lappend shapes $box }
    }
  }
  foreach box [$master getObstructions] { lappend shapes $box }
  set bbox [$inst getBBox]
  set xl [$bbox xMin]
  set yl [$bbox yMin]
  set xh [$bbox xMax]
  set yh [$bbox yMax]
  set orient [$inst getOrient]
  set result {}
  foreach box $shapes {
    set box_layer [$box getTechLayer]
    if {$box_layer eq "NULL" || [$box_layer getName] ne [$layer getName]} continue
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    switch -- $orient {
      R0 { lappend result [list [expr {$xl + $bx0}] [expr {$yl + $by0}] [expr {$xl + $bx1}] [expr {$yl + $by1}]] }
      MX { lappend result [list [expr {$xl + $bx0}] [expr {$yh - $by1}] [expr {$xl + $bx1}] [expr {$yh - $by0}]] }
      MY { lappend result [list [expr {$xh - $bx1}] [expr {$yl + $by0}] [expr {$xh - $bx0}] [expr {$yl + $by1}]] }
      R180 { lappend result [list [expr {$xh - $bx1}] [expr {$yh - $by1}] [expr {$xh - $bx0}] [expr {$yh - $by0}]] }
      default { error "place_decaps: [$inst getName] has orientation $orient" }
    }
  }
  return $result
}

# The squared Euclidean distance of two boxes, 0 where they touch or overlap.
proc decap::distance2 {a b} {
  lassign $a axl ayl axh ayh
  lassign $b bxl byl bxh byh
  set dx [expr {max(0, $bxl - $axh, $axl - $bxh)}]
  set dy [expr {max(0, $byl - $ayh, $ayl - $byh)}]
  return [expr {$dx * $dx + $dy * $dy}]
}

proc place_decaps {masters gap_master {space_um 0.18}} {
  set bin $::decap::bin
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer Metal1]
  if {$layer eq "NULL"} { error "place_decaps: no layer Metal1" }
  set space [expr {round($space_um * [$block getDbUnitsPerMicron])}]
  set start [clock milliseconds]

  # The detailed placer keeps the rows it read at its first command of the
  # session, and filler_placement does not read them again, so after
  # remove_fillers or an earlier filler_placement it would see stale rows.
  # check_placement reads them afresh, and checks them.
  check_placement

  # The decap cells go in first, so that they take the gaps before plain fill.
  # filler_placement must close every gap, and takes the widest master
  # first; the narrowest plain fill closes the sites that no decap cell
  # fits and is removed again for the plain fill that follows.
  set before [dict create]
  foreach inst [$block getInsts] { dict set before $inst 1 }
  filler_placement -prefix DECAP_ [concat $masters [list $gap_master]]
  set placed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst]} continue
    if {[[$inst getMaster] getName] eq $gap_master} {
      odb::dbInst_destroy $inst
    } else {
      lappend placed $inst
    }
  }

  lassign [decap::routed_metal1 $block $layer] count routed
  if {$count == 0} {
    error "place_decaps: no Metal1 shape of a routed signal net found, so the check cannot run"
  }
  set removed 0
  foreach inst $placed {
    set clash 0
    foreach own [decap::instance_metal1 $inst $layer] {
      lassign $own xl yl xh yh
      for {set i [expr {($xl - $space) / $bin}]} {!$clash && $i <= ($xh + $space) / $bin} {incr i} {
        for {set j [expr {($yl - $space) / $bin}]} {!$clash && $j <= ($yh + $space) / $bin} {incr j} {
          if {![dict exists $routed $i,$j]} continue
          foreach other [dict get $routed $i,$j] {
            if {[decap::distance2 $own $other] < $space * $space} {
              set clash 1
              break
            }
          }
        }
      }
      if {$clash} break
    }
    if {$clash} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # The same for the plain fill that follows, which would otherwise go over
  # the decap cells.
  check_placement

  set kept [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $masters} { dict incr kept $name }
  }
  puts [format "place_decaps: %d placed, %d removed within %.2f um of %d routed Metal1 shapes, kept %s (%.1f s)" \
    [llength $placed] $removed $space_um $count $kept [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $kept
}

