# Clock tree, before
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# Clock gates at the clock root
# The requirements put the gates of the large branches near the clock root,
# so that a branch whose gate is shut stops along its whole length, and
# only a short trunk runs while the chip searches. The clock root is the
# middle of the core: the trunk runs there from the clk pad, and a branch
# is then at most half the core long. Every clock gate, root and leaf,
# moves to the root. A sg13g2_buf_16 next to each gate takes its output,
# since sg13g2_slgcp_1, the only gate in the kit, took 0.69 ns on a long
# wire (run 006). That buffer drives the gates below it, at the root too,
# and a chain of sg13g2_buf_16 repeaters, at most chain_step apart, that
# carries the clock to the middle of the gate's registers and macros, where
# the tree builder roots the branch. The clk pad's own buffer at the core
# edge starts the trunk, a chain of the same kind to the root; the
# registers that take clk directly get a chain of their own from there.
# The trunk and the chains get the rule clock_trunk in flow/cts_post.tcl.
set chain_step 600.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]

proc place_at {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc is_gate {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}]
}

# A new sg13g2_buf_16 at x y, driven from net, driving a new net
proc new_buffer {block net name x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  # A net named like a cell makes the SPEF reader take its nodes for that
  # cell's pins (STA-1652), so the net gets a name of its own.
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  place_at $buffer $x $y
  return $out
}

# Takes every input load off the driver's net: the clock gates among them
# hang on a buffer at (near_x, near_y), the rest on the last of a chain of
# repeaters at most chain_step um apart from there to their middle. The
# first buffer is named
# NAME_chain0 and the repeaters NAME_chain1 and on.
proc chain_loads {block net name near_x near_y chain_step} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  set others {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_gate $iterm]} {
      lappend gates $iterm
    } else {
      lappend others $iterm
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  foreach iterm [concat $gates $others] {
    $iterm disconnect
  }
  set local [new_buffer $block $net ${name}_chain0 $near_x $near_y]
  foreach iterm $gates {
    $iterm connect $local
  }
  if {![llength $others]} {
    return 1
  }
  set load_x [expr {$sum_x / [llength $others]}]
  set load_y [expr {$sum_y / [llength $others]}]
  set distance [expr {hypot($load_x - $near_x, $load_y - $near_y) / $dbu}]
  set hops [expr {max(1, int(ceil($distance / $chain_step)))}]
  set driver $local
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$near_x + ($load_x - $near_x) * $hop / double($hops)}]
    set y [expr {$near_y + ($load_y - $near_y) * $hop / double($hops)}]
    set driver [new_buffer $block $driver ${name}_chain$hop $x $y]
  }
  foreach iterm $others {
    $iterm connect $driver
  }
  return [expr {$hops + 1}]
}

set pad [[$block findInst u_pad_clk] findITerm p2c]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set buffers 0
foreach gate $gates {
  place_at $gate $root_x $root_y
  incr buffers [chain_loads $block [[$gate findITerm GCLK] getNet] [$gate getName] $root_x $root_y $chain_step]
}

# The trunk: the pad's buffer at the core edge, a chain to the root, and
# there the root gates and the chain of the registers that take clk directly.
# The chain's repeaters stop short of the root, where chain_loads puts the
# root buffer. In run 013 the chain's last repeater stood at the root too,
# 20 um before the root buffer, and added 0.13 ns to every clock pin.
set pad_net [$pad getNet]
lassign [$pad getAvgXY] found pad_x pad_y
set edge_y [[$block getCoreArea] yMin]
set drive [new_buffer $block $pad_net u_pad_clk_drive $pad_x $edge_y]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "u_pad_clk_drive"} {
    $iterm disconnect
    $iterm connect $drive
  }
}
set distance [expr {hypot($root_x - $pad_x, $root_y - $edge_y) / $dbu}]
set hops [expr {max(1, int(ceil($distance / $chain_step)))}]
set trunk $drive
for {set hop 1} {$hop < $hops} {incr hop} {
  set x [expr {$pad_x + ($root_x - $pad_x) * $hop / double($hops)}]
  set y [expr {$edge_y + ($root_y - $edge_y) * $hop / double($hops)}]
  set trunk [new_buffer $block $trunk u_pad_clk_trunk$hop $x $y]
}
incr buffers $hops
foreach iterm [$drive getITerms] {
  if {[$iterm isInputSignal] && ![string match u_pad_clk_trunk* [[$iterm getInst] getName]]} {
    $iterm disconnect
    $iterm connect $trunk
  }
}
incr buffers [chain_loads $block $trunk u_pad_clk $root_x $root_y $chain_step]
puts "clock gates: [llength $gates] gates at the clock root, $buffers buffers on the trunk and the chains"

global_connect
detailed_placement
estimate_parasitics -placement
