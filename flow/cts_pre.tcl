# Clock tree, before
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl

# Clock gates at the middle of their loads
# The tree builder roots each gated tree at the middle of its sinks, while
# the placer leaves a gate near its enable logic. sg13g2_slgcp_1, the only
# size there is, then drove a long wire to that root: 0.69 ns behind a root
# gate and 0.54 ns behind a leaf gate at the slow corner, plus a slow edge
# into the next buffer. Leaf gates move first, so that a root gate sees its
# leaf gates where they end up.
proc load_middle {net} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set pad [[$block findInst u_pad_clk] findITerm p2c]
set leaves {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    if {[[$inst findITerm CLK] getNet] eq [$pad getNet]} {
      lappend roots $inst
    } else {
      lappend leaves $inst
    }
  }
}
foreach gate [concat $leaves $roots] {
  $gate setLocation {*}[load_middle [[$gate findITerm GCLK] getNet]]
  $gate setPlacementStatus PLACED
}

# A root gate feeds two trees, one for its macros and leaf gates and one for
# its registers, and still drove 0.13 pF from the middle of its loads. The
# root gates and the clk pad, which drove 0.18 pF to the roots of its own
# two trees, each get a sg13g2_buf_16 next to them to take that load.
proc drive_with_buffer {block driver x y} {
  set net [$driver getNet]
  set name [[$driver getInst] getName]_drive
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  # A net named like a cell makes the SPEF reader take its nodes for that
  # cell's pins (STA-1652), so the net gets a name of its own.
  set drive [odb::dbNet_create $block ${name}_net]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $drive
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $drive
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach gate $roots {
  drive_with_buffer $block [$gate findITerm GCLK] {*}[$gate getLocation]
}
lassign [$pad getAvgXY] found pad_x pad_y
drive_with_buffer $block $pad $pad_x [[$block getCoreArea] yMin]
puts "clock gates: [llength $leaves] leaf and [llength $roots] root gates moved to their loads"

global_connect
detailed_placement
estimate_parasitics -placement
