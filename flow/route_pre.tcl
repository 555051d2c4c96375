# Global route, before
# The placed chip used a fifth of Metal2 and Metal3 and under 4% of the
# layers above (run 005). Reserving more of the two lower layers moves long
# wires up, where tracks are free, and leaves pin access room on Metal2,
# which is what slows detailed routing at this size.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Clock nets on Metal4 and above
# The router takes a layer range for all clock nets, not for single nets,
# so the branches go up with the trunk. Without it the trunk ran on Metal2
# and Metal3, where its double-width rule had nothing to act on (run 007).
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1

# The clk pad's net on Metal4
# The pad's p2c pin lies inside the pad cell, whose obstructions cover
# Metal2 to TopMetal1 up to 2 um from its inner edge; the pin reaches that
# edge on Metal3 only. With the clock layer range above, the global router
# still routed this one net, 43 um from the pin to the trunk's first buffer,
# on Metal2 and Metal3; without clocks it took Metal4 (run 012 trials).
# After each global route its guides are therefore replaced: Metal2 and
# Metal3 at the pin, out of the pad on Metal3, Metal4 to the buffer, and
# Metal3 to Metal1 down to the buffer's pin, one routing cell wide.
proc clock_pad_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin [[$block findInst u_pad_clk] findITerm p2c]
  set net [$pin getNet]
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$load eq ""} {
    error "clock_pad_guides: no load on [$net getName]"
  }
  # routing cells of 7.2 um, as the global router's guides show
  set cell 7200
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {[$box yMax] - 1}]
  lassign [$load getAvgXY] found load_x load_y
  set px [expr {($pin_x / $cell) * $cell}]
  set py [expr {($pin_y / $cell) * $cell}]
  set lx [expr {($load_x / $cell) * $cell}]
  set ly [expr {($load_y / $cell) * $cell}]
  set x0 [expr {min($px, $lx)}]
  set x1 [expr {max($px, $lx) + $cell}]
  $net clearGuides
  foreach {layer via x_min y_min x_max y_max} [list \
      Metal2 Metal3 $px $py [expr {$px + $cell}] [expr {$py + $cell}] \
      Metal3 Metal4 $px $py [expr {$px + $cell}] [expr {$py + 2 * $cell}] \
      Metal4 Metal3 $x0 [expr {$py + $cell}] $x1 [expr {$ly + $cell}] \
      Metal3 Metal2 $lx $ly [expr {$lx + $cell}] [expr {$ly + $cell}] \
      Metal2 Metal1 $lx $ly [expr {$lx + $cell}] [expr {$ly + $cell}] \
      Metal1 Metal2 $lx $ly [expr {$lx + $cell}] [expr {$ly + $cell}]] {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x_min $y_min $x_max $y_max] 0
  }
  puts "clock pad guides: [$net getName] on Metal4 from the pad to [[$load getInst] getName]"
}

# The trunk from the clock pad to the root clock gates on Metal4 and above
# The requirements put the trunk at double width and spacing on Metal4 and
# above. With the clock layer range alone, the nets from the root buffers to
# the root gates still ran on Metal2 and Metal3 between neighbouring gates'
# pins, up to 13 um from the nearest pin, and u_pad_clk_chain0_net dropped to
# them for 20 um in the middle of its run (run 014; 35% and 17% of their
# wire). After each global route the trunk's guides are therefore replaced:
# Metal4 and Metal5 over the routing cells of the net's pins' bounding box,
# and Metal1 to Metal3 only in the routing cells under each pin. A trial on
# run 014's routed database that allowed Metal1 to Metal3 in the cells
# within 2 um of each pin removed the drops away from the pins, but the
# cells of side-by-side gates then joined, and the router linked
# neighbouring gates on Metal2 and Metal3 again.
# The trunk is found as the clock tree script finds it: from the pad's core
# net through buffers and inverters, every net on the way to a root gate.
# The pad's own net keeps the guides of clock_pad_guides.
proc clock_trunk_nets {net} {
  set trunk {}
  set feeds_gate 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
      set feeds_gate 1
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set below [clock_trunk_nets [$output getNet]]
          if {[llength $below]} {
            set feeds_gate 1
            lappend trunk {*}$below
          }
        }
      }
    }
  }
  if {$feeds_gate} {
    lappend trunk $net
  }
  return $trunk
}

proc clock_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
  set nets [lsearch -all -inline -not -exact [clock_trunk_nets $pad_net] $pad_net]
  if {![llength $nets]} {
    error "clock_trunk_guides: no net from [$pad_net getName] reaches a root clock gate"
  }
  # routing cells of 7.2 um, as the global router's guides show
  set cell 7200
  foreach net $nets {
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 3 }]]
    set span [list [expr {($x0 / $cell) * $cell}] [expr {($y0 / $cell) * $cell}] \
      [expr {($x1 / $cell + 1) * $cell}] [expr {($y1 / $cell + 1) * $cell}]]
    $net clearGuides
    foreach {layer via} {Metal4 Metal5 Metal5 Metal4} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
        [odb::new_Rect {*}$span] 0
    }
    foreach pin $pins {
      lassign $pin px0 py0 px1 py1
      set access [list [expr {($px0 / $cell) * $cell}] [expr {($py0 / $cell) * $cell}] \
        [expr {($px1 / $cell + 1) * $cell}] [expr {($py1 / $cell + 1) * $cell}]]
      foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4} {
        odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
          [odb::new_Rect {*}$access] 0
      }
    }
  }
  puts "clock trunk guides: [join [lmap net $nets { $net getName }] {, }] on Metal4 and Metal5"
}
