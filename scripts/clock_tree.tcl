# Clock insertion delay, skew and trunk from the clk pad at the slow corner

proc fail {text} {
  puts "CLOCK TREE FAIL: $text"
  exit 1
}

set odb build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb
if {[info exists ::env(CLOCK_ODB)]} {
  set odb $::env(CLOCK_ODB)
}
if {![file exists $odb]} {
  fail "cannot run, $odb not found"
}

# slow corner views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_db $odb
read_sdc constraints/func.sdc

# utilization against the die rule
# The die is square and the larger of the pad ring and a core 52% full of
# the scan-inserted netlist, with 360 um a side for the seal ring, pads and
# core ring, plus up to a row and a die step for the cell grid. The tree and
# the repairs only add cells, so a die sized by the rule leaves the final
# core at least 51% full.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]]} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set cell_area [expr {$cell_area + $area}]
        break
      }
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set pad_ring_die [expr {2 * (140.0 + 180.0) + 20 * 80.0 + 21 * 1.0}]
set sized_by_rule [expr {$die_width > $pad_ring_die + 2.0}]
set margin [expr {max([$core xMin] - [$die xMin], [$die xMax] - [$core xMax],
                      [$core yMin] - [$die yMin], [$die yMax] - [$core yMax]) / double($units)}]
set die_summary [format "utilization %.1f%% of a %.0f um2 core (%.0f um2 cells, %.0f um2 macros), die %.0f x %.0f um %s, core margin up to %.2f um" \
  $utilization $core_area $cell_area $macro_area $die_width $die_height \
  [expr {$sized_by_rule ? "from the 52% rule" : "from the pad ring"}] $margin]
puts $die_summary
set die_misses {}
if {abs($die_width - $die_height) > 0.001} {
  lappend die_misses "die not square"
}
if {$die_width < $pad_ring_die - 0.001} {
  lappend die_misses [format "die below the pad ring's %.0f um" $pad_ring_die]
}
if {$sized_by_rule && $utilization < 51.0} {
  lappend die_misses "core under 51% full on a die larger than the pad ring needs"
}
if {$sized_by_rule && $margin > 360.0 + 3.78 + 2.0} {
  lappend die_misses "core margin over 366 um on a die larger than the pad ring needs"
}

# clock network from the pad
# Buffers and inverters are followed from the pad. The trunk ends at the
# root clock gates, and the walk goes on below them only to count the tree.
set pad_net [[$block findBTerm clk] getNet]
set queue [list [list $pad_net 1 ""]]
set parent [dict create]
set root_gates {}
set tree_cells 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net on_trunk from
  set queue [lrange $queue 1 end]
  if {[dict exists $parent [$net getName]]} {
    continue
  }
  dict set parent [$net getName] $from
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      if {$on_trunk} {
        lappend root_gates [list [$inst getName] [$net getName]]
      }
      set follow_on_trunk 0
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      incr tree_cells
      set follow_on_trunk $on_trunk
    } elseif {[string match "PAD*" [[$inst getMaster] getType]]} {
      set follow_on_trunk $on_trunk
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $follow_on_trunk [$net getName]]
      }
    }
  }
}
if {$tree_cells == 0} {
  fail "no clock tree, no buffer or inverter below the clk pad in $odb"
}
if {[llength $root_gates] == 0} {
  fail "cannot run, no root clock gate below the clk pad in $odb"
}

# The trunk is every net on the way from the pad to a root clock gate.
set trunk {}
foreach gate $root_gates {
  set chain {}
  for {set name [lindex $gate 1]} {$name ne "" && $name ni $trunk} {set name [dict get $parent $name]} {
    lappend chain $name
  }
  lappend trunk {*}[lreverse $chain]
}

# parasitics
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "cannot run, $::env(CLOCK_SPEF) not found"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: $::env(CLOCK_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
}
set_propagated_clock [all_clocks]

# insertion delay
# The rising edge is taken at every pin. A falling arrival carries the half
# period of the clock's own fall and is no insertion delay; the tree has no
# inverting stage, so a rising arrival always comes from the rising edge.
set register_pins [all_registers -clock clk -clock_pins]
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach name {A_CLK A_BIST_CLK} {
    lappend macro_pins [get_pins -of_objects $cell -filter "name == $name"]
  }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  fail "cannot run, [llength $register_pins] register and [llength $macro_pins] macro clock pins found"
}
set arrivals {}
foreach pin [concat $register_pins $macro_pins] {
  set rise [get_property $pin arrival_max_rise]
  if {![string is double -strict $rise] || $rise > 1e6} {
    fail "cannot run, no clock arrival at [get_full_name $pin] (rise '$rise')"
  }
  lappend arrivals [list $rise [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 -decreasing $arrivals]
puts "latest clock pins"
foreach entry [lrange $arrivals 0 4] {
  puts [format "  %6.3f ns  %s" {*}$entry]
}
lassign [lindex $arrivals 0] insertion latest_pin

# skew over the registers
set register_arrivals [lsort -real -index 0 -decreasing [lmap pin $register_pins {
  list [get_property $pin arrival_max_rise] [get_full_name $pin]
}]]
lassign [lindex $register_arrivals 0] register_latest
lassign [lindex $register_arrivals end] register_earliest earliest_pin
set skew [expr {$register_latest - $register_earliest}]
puts [format "earliest register: %.3f ns at %s" $register_earliest $earliest_pin]

# trunk
# The length of a straight wire piece that lies farther than reach, along
# x or along y, from every pin box: the piece is cut into the stretches that
# each box grown by reach covers, and what no stretch covers is returned.
proc off_pin_length {boxes start end reach} {
  lassign $start ax ay
  lassign $end bx by
  set along [expr {$ax == $bx ? 1 : 0}]
  set low [expr {min([lindex $start $along], [lindex $end $along])}]
  set high [expr {max([lindex $start $along], [lindex $end $along])}]
  set across [lindex $start [expr {1 - $along}]]
  set stretches {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box_low [expr {($along ? $y0 : $x0) - $reach}]
    set box_high [expr {($along ? $y1 : $x1) + $reach}]
    set side_low [expr {($along ? $x0 : $y0) - $reach}]
    set side_high [expr {($along ? $x1 : $y1) + $reach}]
    if {$across < $side_low || $across > $side_high} {
      continue
    }
    set from [expr {max($low, $box_low)}]
    set to [expr {min($high, $box_high)}]
    if {$from < $to} {
      lappend stretches [list $from $to]
    }
  }
  set covered 0
  set reached $low
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch from to
    set from [expr {max($from, $reached)}]
    if {$to > $from} {
      incr covered [expr {$to - $from}]
      set reached $to
    }
  }
  return [expr {$high - $low - $covered}]
}

set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set pin_cell [expr {round(7.2 * $units)}]
set trunk_misses 0
puts "trunk: [llength $trunk] nets from the clk pad to [llength $root_gates] root clock gates"
foreach name $trunk {
  set net [$block findNet $name]
  puts "  $name: [$net getITermCount] pins"

  # The port's own net ends on the pad cell's bond pad and has no wire.
  set pad_only [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD COVER}} {
      set pad_only 0
    }
  }
  if {$pad_only} {
    puts "    port to pad, no wire"
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "    not routed"
    incr trunk_misses
    continue
  }

  # wire length per layer, and the wire below Metal4 away from the pins
  set metal4 [[$tech findLayer Metal4] getRoutingLevel]
  set pin_boxes [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set low 0
  set off_pin {}
  set lengths [dict create]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set previous {}
    }
    if {($opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA)
        && [llength $previous] == 3 && [$decoder getLayer] ne "NULL"} {
      lset previous 2 [[$decoder getLayer] getName]
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set layer [$decoder getLayer]
    set point [lrange [$decoder getPoint] 0 1]
    if {$layer ne "NULL" && [llength $previous] == 3 && [lindex $previous 2] eq [$layer getName]} {
      set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      dict incr lengths [$layer getName] $length
      if {$length > 0 && [$layer getRoutingLevel] < $metal4} {
        incr low $length
        set off [off_pin_length $pin_boxes $point [lrange $previous 0 1] $pin_cell]
        if {$off > 0} {
          lappend off_pin [list $length [$layer getName] {*}$point $off]
        }
      }
    }
    if {$layer ne "NULL"} {
      set previous [list {*}$point [$layer getName]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  puts "    routed: [join [lmap {layer length} $lengths { format "%s %.1f um" $layer [expr {double($length) / $units}] }] {, }]"

  # The trunk runs on Metal4 and above, and leaves them only to reach its
  # pins: every point of every wire below Metal4 lies within one routing
  # cell (7.2 um, along x and along y) of a pin of the net. An earlier form of
  # this rule allowed a tenth of the net's length below Metal4 (runs 012 to
  # 014). That allowance grows with the net's length while pin access grows
  # with the pin count: the via stacks of the nine pins of the net to eight
  # side-by-side root gates need more than a tenth, and a long net could hide
  # a drop in the middle of its run within it.
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {$low > 0} {
    puts [format "    %.1f um below Metal4 (%.0f%% of the wire), %.1f um of it off the pins" \
      [expr {double($low) / $units}] [expr {100.0 * $low / $total}] \
      [expr {double([tcl::mathop::+ 0 {*}[lmap piece $off_pin { lindex $piece 4 }]]) / $units}]]
  }
  foreach piece $off_pin {
    lassign $piece length layer_name x y off
    puts [format "    %.1f um on %s ending at (%.1f, %.1f) um, %.1f um of it off the pins" \
      [expr {double($length) / $units}] $layer_name [expr {double($x) / $units}] [expr {double($y) / $units}] \
      [expr {double($off) / $units}]]
    incr trunk_misses
  }

  # Every layer from Metal4 up that the net uses needs double width and
  # spacing.
  set rule [$net getNonDefaultRule]
  foreach layer_name [dict keys $lengths] {
    set layer [$tech findLayer $layer_name]
    if {[$layer getRoutingLevel] < [[$tech findLayer Metal4] getRoutingLevel]} {
      continue
    }
    set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
    if {$layer_rule eq "NULL"} {
      puts "    $layer_name: default width and spacing"
      incr trunk_misses
      continue
    }
    set width_ratio [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    set spacing_ratio [expr {double([$layer_rule getSpacing]) / [$layer getSpacing]}]
    puts [format "    %s: rule %s, width %.2fx, spacing %.2fx" $layer_name [$rule getName] $width_ratio $spacing_ratio]
    if {$width_ratio < 2.0 || $spacing_ratio < 2.0} {
      incr trunk_misses
    }
  }
}
puts "root clock gates: [join [lsort [lmap gate $root_gates { lindex $gate 0 }]] {, }]"

# verdict
set limit 3.5
set summary [format "max insertion %.3f ns (limit %.1f) at %s, register skew %.3f ns over %d registers and %d macro pins, %d tree cells" \
  $insertion $limit $latest_pin $skew [llength $register_pins] [llength $macro_pins] $tree_cells]
set misses $die_misses
if {$trunk_misses > 0} {
  lappend misses "$trunk_misses trunk nets, wires or layers unrouted, below Metal4 away from the pins or below double width and spacing"
}
if {$insertion > $limit} {
  lappend misses "insertion over the limit"
}
if {[llength $misses] > 0} {
  fail "$summary, $die_summary, [join $misses {, }]"
}
puts "CLOCK TREE PASS: $summary, $die_summary"
