# ECO pass on release 1.1's database: the flow's own pass, with release
# 1.0's cells kept in place
#
# flow/eco.tcl locks the cells it left unchanged before it legalizes, so a
# cell that its repair resized is free to move. In release 1.0 that was
# harmless. Here the ECO's frozen placement holds every cell of release 1.0
# to its place, and in the rule-B trial (run 017) legalizing moved one
# resized cell (place15246) by 0.48 um. So release 1.0's resized cells are
# locked as well. Where the new size no longer fits between the locked
# neighbours of its row, the cell goes back to its size before the pass, and
# the next pass may try another repair. Cells that the ECO added are left to
# the flow, which may move them when it resizes them.
#
# flow/eco.tcl is frozen with release 1.0, so the step is hooked in ahead of
# its detailed_placement, where its dict "before" (cell name to master at
# the start of the repair) is known.

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_cells [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_cells [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

rename detailed_placement flow_detailed_placement

proc detailed_placement {args} {
  global before start_cells
  set block [ord::get_db_block]

  # row extents and the cells already there, by row origin
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  # every cell that stays locked: release 1.0's and the unchanged
  set taken [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {![dict exists $start_cells $name] && [[$inst getMaster] getName] ne [dict get $before $name]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }

  set kept 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || ![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set was [dict get $before $name]
    if {[[$inst getMaster] getName] ne $was && ![fits $inst $rows $taken]} {
      $inst swapMaster [[ord::get_db] findMaster $was]
      puts "eco keep: $name back to $was, its new size overlaps a neighbour"
      incr undone
    } elseif {[[$inst getMaster] getName] ne $was} {
      incr kept
    }
    $inst setPlacementStatus LOCKED
  }
  puts "eco keep: $kept resized cells of release 1.0 fit in place, $undone went back to their size"

  flow_detailed_placement {*}$args
}

# The cell lies inside a row and overlaps no locked cell.
proc fits {inst rows taken} {
  set box [$inst getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [$box xMax]
  set inside 0
  if {[dict exists $rows $y]} {
    foreach extent [dict get $rows $y] {
      lassign $extent row_low row_high
      if {$low >= $row_low && $high <= $row_high} { set inside 1 }
    }
  }
  if {!$inside} { return 0 }
  if {[dict exists $taken $y]} {
    foreach cell [dict get $taken $y] {
      lassign $cell other_low other_high other
      if {$other ne [$inst getName] && $other_low < $high && $other_high > $low} { return 0 }
    }
  }
  return 1
}

# Setup repair sizes cells and swaps pins, but inserts, clones and removes
# no buffer. The repair session times a changed net by the placement
# estimate, and a new buffer's nets have no wires yet: in run 021's first
# pass the repair read +0.118 ns and the routed check after it -0.556 ns, at
# the first-window limit's subtraction. On that pass's database and SPEF,
# eight cells sized up with their wires kept gave +0.049 ns (ad hoc session,
# slow corner, the ECO's Liberty). The design repair ahead of it still
# buffers slew, capacitance and fanout misses.
#
# Release 1.0's cells are not touched by the setup repair. Where a resized
# one no longer fits between its locked neighbours, the hook above sizes it
# back after the repair has counted on it: in run 021 both setup passes
# sized the inverter _146439_ at the head of the first-window subtraction up
# and lost it again, and sign-off read -0.383 ns there. On that routed
# database and its extraction, the repair with release 1.0's cells untouched
# sized one new gate and swapped five pins for +0.006 ns (ad hoc session), so
# the repair aims at a margin of 0.05 ns.
rename repair_timing flow_repair_timing

proc repair_timing {args} {
  global start_cells
  if {"-setup" ni $args} {
    return [flow_repair_timing {*}$args]
  }
  set block [ord::get_db_block]
  set untouched {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend untouched $inst
    }
  }
  flow_repair_timing {*}$args -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  foreach inst $untouched {
    $inst setDoNotTouch 0
  }
}

# The incremental global route goes on past congestion, and the detailed
# router settles it. In run 021 the fifth pass put one hold buffer 71 um
# from its place, next to the ECO's new cells, and the incremental route
# stopped there (GRT-0116) where release 1.0's passes had room.
rename global_route flow_global_route

proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}

source $::env(PROJECT_DIR)/flow/eco.tcl
