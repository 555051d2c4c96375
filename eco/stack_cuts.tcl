# Longer Via1 to Via4 arrays in the rail-to-strap stacks
#
# A 2.2 um TopMetal1 strap holds one row of five cuts a layer over a 0.44 um
# rail, and five cuts carry only 0.0347 mA of workload current within 60% of
# the LEF's 0.4 mA/um2 at 1.25 times the load. Each array grows along its
# rail from both ends, up to the given count, as far as its Metal2 to Metal5
# bars keep clear of signal wires, cells and the other supply. TopVia1 stays
# under the strap, so nothing else moves.
#
# usage, in a session with the routed database loaded:
#   source eco/stack_cuts.tcl
#   stack_cuts::lengthen 15

namespace eval stack_cuts {
  variable bin 10000
  variable units 1000
  variable layers {Metal2 Metal3 Metal4 Metal5}
  variable cuts {Via1 Via2 Via3 Via4}
}

proc stack_cuts::add {name layer xl yl xh yh {kind shape}} {
  variable bin
  upvar $name found
  for {set i [expr {$xl / $bin}]} {$i <= $xh / $bin} {incr i} {
    for {set j [expr {$yl / $bin}]} {$j <= $yh / $bin} {incr j} {
      dict lappend found $layer,$i,$j [list $xl $yl $xh $yh $kind]
    }
  }
}

# Metal2 to Metal5 shapes of signal nets, other supply nets and cells
proc stack_cuts::obstacles {block} {
  variable layers
  set found [dict create]
  set units [$block getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set rule [$net getNonDefaultRule]
    $decoder begin $wire
    set layer ""
    set last {}
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      switch -- $op \
        $odb::dbWireDecoder_PATH - \
        $odb::dbWireDecoder_JUNCTION - \
        $odb::dbWireDecoder_SHORT - \
        $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
          set last {}
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint] 0 1]
          if {[llength $last] && [$layer getName] in $layers} {
            set width [$layer getWidth]
            if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
              set width [[$rule getLayerRule $layer] getWidth]
            }
            set half [expr {$width / 2}]
            lassign $last x0 y0
            lassign $point x1 y1
            add found [$layer getName] [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
              [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]
          }
          set last $point
        } \
        $odb::dbWireDecoder_TECH_VIA - \
        $odb::dbWireDecoder_VIA {
          set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
          lassign $last x y
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer eq "NULL" || [$box_layer getName] ni $layers} continue
            add found [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
          set layer [$decoder getLayer]
        } \
        $odb::dbWireDecoder_RECT {
          # The Tcl wrapper cannot return a patch's box. The router's patches
          # fill a via pad up to the minimum area along the preferred
          # direction, so a bar twice the layer width across, reaching the
          # minimum area's length on both sides of the point, stands in for it.
          if {[llength $last] && [$layer getName] in $layers} {
            lassign $last x y
            set width [$layer getWidth]
            set reach [expr {round([$layer getArea] * $units * $units / $width)}]
            if {[$layer getDirection] eq "VERTICAL"} {
              add found [$layer getName] [expr {$x - $width}] [expr {$y - $reach}] [expr {$x + $width}] [expr {$y + $reach}] patch
            } else {
              add found [$layer getName] [expr {$x - $reach}] [expr {$y - $width}] [expr {$x + $reach}] [expr {$y + $width}] patch
            }
          }
        }
    }
  }
  rename $decoder ""

  # A cell of the kit with shapes above Metal1 is blocked whole on those layers.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set blocked {}
    if {[$master isBlock] || [$master isPad]} {
      set blocked $layers
    } else {
      set shapes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $layers && [$layer getName] ni $blocked} {
          lappend blocked [$layer getName]
        }
      }
    }
    foreach layer $blocked {
      add found $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $found
}

# Free stretch [low, high] along x of a bar from y0 to y1 around x. Every
# bar is under 0.39 um wide, so it keeps Metal2 to Metal5 space, 0.21 um, or
# 0.24 um from a neighbour that is wider. A patch stand-in is drawn wider
# than the patch and keeps 0.21 um.
proc stack_cuts::room {found net_shapes layer x y0 y1 reach} {
  variable bin
  variable units
  set narrow [expr {round(0.21 * $units)}]
  set wide [expr {round(0.24 * $units)}]
  set wide_width [expr {round(0.39 * $units)}]
  set low [expr {$x - $reach}]
  set high [expr {$x + $reach}]
  set band0 [expr {$y0 - $wide}]
  set band1 [expr {$y1 + $wide}]
  foreach source [list $found $net_shapes] {
    for {set i [expr {($low - $wide) / $bin}]} {$i <= ($high + $wide) / $bin} {incr i} {
      for {set j [expr {$band0 / $bin}]} {$j <= $band1 / $bin} {incr j} {
        if {![dict exists $source $layer,$i,$j]} continue
        foreach box [dict get $source $layer,$i,$j] {
          lassign $box xl yl xh yh patch
          set space $narrow
          if {$patch ne "patch" && min($xh - $xl, $yh - $yl) >= $wide_width} { set space $wide }
          if {$yh <= $y0 - $space || $yl >= $y1 + $space} continue
          if {$xh + $space <= $low || $xl - $space >= $high} continue
          if {$xh <= $x} {
            set low [expr {max($low, $xh + $space)}]
          } elseif {$xl >= $x} {
            set high [expr {min($high, $xl - $space)}]
          } else {
            return [list $x $x]
          }
        }
      }
    }
  }
  return [list $low $high]
}

# free stretches along x between low and high of a bar from y0 to y1
proc stack_cuts::stretches {found net_shapes layer y0 y1 low high} {
  variable bin
  variable units
  set narrow [expr {round(0.21 * $units)}]
  set wide [expr {round(0.24 * $units)}]
  set wide_width [expr {round(0.39 * $units)}]
  set blocked {}
  foreach source [list $found $net_shapes] {
    for {set i [expr {($low - $wide) / $bin}]} {$i <= ($high + $wide) / $bin} {incr i} {
      for {set j [expr {($y0 - $wide) / $bin}]} {$j <= ($y1 + $wide) / $bin} {incr j} {
        if {![dict exists $source $layer,$i,$j]} continue
        foreach box [dict get $source $layer,$i,$j] {
          lassign $box xl yl xh yh patch
          set space $narrow
          if {$patch ne "patch" && min($xh - $xl, $yh - $yl) >= $wide_width} { set space $wide }
          if {$yh <= $y0 - $space || $yl >= $y1 + $space} continue
          lappend blocked [list [expr {$xl - $space}] [expr {$xh + $space}]]
        }
      }
    }
  }
  set free {}
  set position $low
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span a b
    if {$a > $position} { lappend free [list $position [expr {min($a, $high)}]] }
    set position [expr {max($position, $b)}]
    if {$position >= $high} break
  }
  if {$position < $high} { lappend free [list $position $high] }
  return [lmap span $free { if {[lindex $span 1] > [lindex $span 0]} { set span } else continue }]
}

# overlap of two lists of stretches
proc stack_cuts::overlap {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} { lappend both [list $low $high] }
    }
  }
  return $both
}

# a block via like the given one with another number of cut columns
proc stack_cuts::via {block template columns} {
  set name "[$template getName]_x$columns"
  set via [$block findVia $name]
  if {$via ne "NULL"} { return $via }
  set old [$template getViaParams]
  set params [odb::dbViaParams]
  $params setBottomLayer [$old getBottomLayer]
  $params setCutLayer [$old getCutLayer]
  $params setTopLayer [$old getTopLayer]
  $params setXCutSize [$old getXCutSize]
  $params setYCutSize [$old getYCutSize]
  $params setXCutSpacing [$old getXCutSpacing]
  $params setYCutSpacing [$old getYCutSpacing]
  $params setXBottomEnclosure [$old getXBottomEnclosure]
  $params setYBottomEnclosure [$old getYBottomEnclosure]
  $params setXTopEnclosure [$old getXTopEnclosure]
  $params setYTopEnclosure [$old getYTopEnclosure]
  $params setNumCutRows 1
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}

proc stack_cuts::lengthen {target} {
  variable layers
  variable cuts
  set block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
  set grid 5
  set found [obstacles $block]

  set before [dict create]
  set after [dict create]
  set stacks 0
  set lengthened 0
  set joined 0
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue

    # Metal2 to Metal5 shapes of the other supply nets
    set other_shapes [dict create]
    foreach other [$block getNets] {
      if {$other eq $net || ![$other isSpecial] || [$other getSigType] ni {POWER GROUND}} continue
      foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set definition [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
            lassign [$box getViaXY] vx vy
            foreach shape [$definition getBoxes] {
              set layer [$shape getTechLayer]
              if {[$layer getName] ni $layers} continue
              add other_shapes [$layer getName] [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
                [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]
            }
          } elseif {[[$box getTechLayer] getName] in $layers} {
            add other_shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }

    # the one-row arrays of each stack, by centre, and the net's rails
    set arrays [dict create]
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          if {[[$box getTechLayer] getName] eq "Metal1"} { lappend rails $box }
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![$via hasParams]} continue
        set params [$via getViaParams]
        set cut [[$params getCutLayer] getName]
        if {$cut ni $cuts || [$params getNumCutRows] != 1} continue
        lassign [$box getViaXY] x y
        dict set arrays "$x $y" $cut [list $swire $box $via]
      }
    }

    dict for {centre stack} $arrays {
      if {[dict size $stack] != 4} continue
      lassign $centre x y
      lassign [dict get $stack Via1] - - via1
      set columns [[$via1 getViaParams] getNumCutCols]
      incr stacks
      dict incr before $columns

      # the rail under the stack bounds the Via1 array
      set low [expr {$x - 20 * $units}]
      set high [expr {$x + 20 * $units}]
      foreach rail $rails {
        if {[$rail xMin] <= $x && $x <= [$rail xMax] && [$rail yMin] <= $y && $y <= [$rail yMax]} {
          set low [expr {max($low, [$rail xMin])}]
          set high [expr {min($high, [$rail xMax])}]
        }
      }

      set rail_low $low
      set rail_high $high

      # each bar as wide across as the arrays that meet on its layer
      set bars [dict create]
      foreach layer $layers index {0 1 2 3} {
        set y0 $y
        set y1 $y
        foreach cut [lrange $cuts $index [expr {$index + 1}]] {
          lassign [dict get $stack $cut] - box via
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] ne $layer} continue
            set y0 [expr {min($y0, $y + [$shape yMin])}]
            set y1 [expr {max($y1, $y + [$shape yMax])}]
          }
        }
        dict set bars $layer [list $y0 $y1]
        lassign [room $found $other_shapes $layer $x $y0 $y1 [expr {20 * $units}]] free_low free_high
        set low [expr {max($low, $free_low)}]
        set high [expr {min($high, $free_high)}]
      }

      # cut count and centre: the arrays grow from both ends of the old ones
      set params [$via1 getViaParams]
      set cut_size [$params getXCutSize]
      set cut_space [$params getXCutSpacing]
      set pitch [expr {$cut_size + $cut_space}]
      set enclosure [expr {round(0.05 * $units)}]
      set half_old [expr {($columns * $pitch - $cut_space) / 2.0 + $enclosure}]
      set add_left [expr {int(max(0, $x - $half_old - $low) / $pitch)}]
      set add_right [expr {int(max(0, $high - $x - $half_old) / $pitch)}]
      set wanted [expr {max(0, $target - $columns)}]
      set left [expr {min($add_left, ($wanted + 1) / 2)}]
      set right [expr {min($add_right, $wanted - $left)}]
      set left [expr {min($add_left, $wanted - $right)}]
      set total [expr {$columns + $left + $right}]
      set centre_x [expr {round(($x + ($right - $left) * $pitch / 2.0) / $grid) * $grid}]
      if {$total > $columns} {
        foreach cut $cuts {
          lassign [dict get $stack $cut] swire box via
          set type [$box getWireShapeType]
          set longer [via $block $via $total]
          odb::dbSBox_destroy $box
          dict set stack $cut [list $swire [odb::dbSBox_create $swire $longer $centre_x $y $type] $via]
        }
      }

      # Where the strap's stretch of rail is too short, more arrays go
      # beside it, where Metal2 to Metal4 are free, joined to the strap's
      # Metal5 by a bar along the rail. Metal5 carries few signal wires.
      set parallel 0
      if {$total < $target} {
        set half_new [expr {($total * $pitch - $cut_space) / 2 + $enclosure}]
        set keep_out [expr {round(0.24 * $units)}]
        lassign [dict get $bars Metal5] m5_y0 m5_y1
        lassign [room $found $other_shapes Metal5 $x $m5_y0 $m5_y1 [expr {20 * $units}]] m5_low m5_high
        set m5_low [expr {max($m5_low, $rail_low) + $grid}]
        set m5_high [expr {min($m5_high, $rail_high) - $grid}]
        set free [list [list $m5_low [expr {$centre_x - $half_new - $keep_out}]] \
                       [list [expr {$centre_x + $half_new + $keep_out}] $m5_high]]
        foreach layer {Metal2 Metal3 Metal4} {
          lassign [dict get $bars $layer] y0 y1
          set free [overlap $free [stretches $found $other_shapes $layer $y0 $y1 $m5_low $m5_high]]
        }
        set order [lsort -real -index 0 [lmap span $free {
          lassign $span a b
          list [expr {min(abs($a - $x), abs($b - $x))}] $a $b
        }]]
        set bar_low [expr {$centre_x - $half_new}]
        set bar_high [expr {$centre_x + $half_new}]
        foreach entry $order {
          lassign $entry - a b
          set a [expr {($a + $grid - 1) / $grid * $grid}]
          set b [expr {$b / $grid * $grid}]
          set fits [expr {($b - $a - 2 * $enclosure + $cut_space) / $pitch}]
          set count [expr {min($fits, $target - $total - $parallel)}]
          if {$count < 1} continue
          set length [expr {$count * $pitch - $cut_space + 2 * $enclosure}]
          if {$b < $x} {
            set at [expr {$b - $length / 2}]
          } else {
            set at [expr {$a + $length / 2}]
          }
          set at [expr {$at / $grid * $grid}]
          foreach cut $cuts {
            lassign [dict get $stack $cut] swire box via
            odb::dbSBox_create $swire [via $block $via $count] $at $y [$box getWireShapeType]
          }
          set bar_low [expr {min($bar_low, $at - $length / 2)}]
          set bar_high [expr {max($bar_high, $at + $length / 2)}]
          incr parallel $count
          if {$total + $parallel >= $target} break
        }
        if {$parallel} {
          lassign [dict get $stack Via4] swire box via
          odb::dbSBox_create $swire [[$block getTech] findLayer Metal5] $bar_low $m5_y0 $bar_high $m5_y1 \
            [$box getWireShapeType]
          incr joined
        }
      }
      if {$total + $parallel > $columns} { incr lengthened }
      dict incr after [expr {$total + $parallel}]
    }
  }

  puts "stack_cuts: $lengthened of $stacks rail stacks given more cuts, up to $target a layer, $joined of them with arrays beside joined on Metal5"
  foreach {name counts} [list before $before after $after] {
    set text {}
    foreach columns [lsort -integer [dict keys $counts]] {
      lappend text "$columns cuts [dict get $counts $columns]"
    }
    puts "stack_cuts: $name, [join $text {, }]"
  }
}
