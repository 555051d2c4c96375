# Delay cells at the pads of ports that miss hold
# repair_timing never buffers between a pad and its port register, so a
# port that misses hold gets a sg13g2_dlygate4sd3_1 at its pad. The cell
# sits at the pad, so that it drives only the pad or the wire that the pad
# drove, and never a long wire into the pad.

# Ports whose hold slack is under margin, by name
# A port held by case analysis reads a slack of exactly 0.
proc late_hold_ports {margin} {
  set late {}
  foreach port [concat [all_outputs] [all_inputs -no_clocks]] {
    set slack [get_property $port slack_min]
    if {[string is double -strict $slack] && $slack != 0.0 && $slack < $margin} {
      lappend late [get_full_name $port]
    }
  }
  return $late
}

# A delay cell named cell_name between the pad of port name and the core;
# returns the new cell.
proc pad_delay_cell {block name cell_name} {
  set pad ""
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [[$iterm getInst] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "port_hold: no pad on port $name"
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $cell_name]
  set net [odb::dbNet_create $block ${cell_name}_net]

  set core_pin [expr {[$pad findITerm c2p] ne "NULL" ? [$pad findITerm c2p] : [$pad findITerm p2c]}]
  set pad_net [$core_pin getNet]
  # The driver of the pad's core net moves to the new net, ahead of the cell:
  # the core's driver for an output pad, the pad itself for an input pad.
  if {[$core_pin isInputSignal]} {
    foreach iterm [$pad_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  } else {
    $core_pin disconnect
    $core_pin connect $net
  }
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $pad_net
  lassign [$core_pin getAvgXY] found x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}
