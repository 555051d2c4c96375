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
  if {[info exists ::env(ECO_FINAL)]} {
    return [size_on_spef 0.05 40]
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

# Final passes (ECO_FINAL set, eco/eco.mk)
# Run 022's sixteen passes ended with a slow-corner design pass whose
# repair_design put two buffers on nets that it timed without wires: the
# routed chip then read 0.618 ns on A_BIST_ADDR[5] of u_surv2 and u_surv3
# (limit 0.5952 ns), and a sg13g2_buf_1 with 12 loads behind clear_demod
# cost 0.8 ns, setup -0.323 ns at sign-off into nco_mixer.low_a. In the
# final passes every repair is judged on the extracted wires: repair_design
# is left out, so that mend_electrical of flow/eco.tcl sizes drivers on the
# SPEF, and setup repair sizes the ECO's own cells on the worst path with
# the SPEF kept. With sign-off's extraction of run 022, sizing that buffer
# to sg13g2_buf_2 read +0.106 ns (ad hoc session, slow corner, func).
if {[info exists ::env(ECO_FINAL)]} {
  rename repair_design flow_repair_design
  proc repair_design {args} {
    puts "eco final: repair_design left out, the mend judges slew and capacitance on the SPEF"
  }
}

# Setup repair on the extracted wires: cells that the ECO added, on the
# worst path, go one size up one at a time, and a change stays only where
# the worst slack gains. replace_cell keeps every net's extracted
# parasitics, so the slack read here is the routed one up to the changed
# pin capacitances.
proc size_on_spef {margin rounds} {
  global start_cells
  set kept 0
  for {set round 0} {$round < $rounds} {incr round} {
    set worst [sta::worst_slack -max]
    if {$worst >= $margin} break
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set best ""
    set best_slack $worst
    set seen {}
    foreach ref [get_property $path points] {
      set cell [get_cells -of_objects [get_property $ref pin]]
      set name [get_full_name $cell]
      if {$name in $seen || [dict exists $start_cells $name]} continue
      lappend seen $name
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
      set master [[$inst getMaster] getName]
      set bigger [next_size $master]
      if {$bigger eq ""} continue
      replace_cell $cell $bigger
      set slack [sta::worst_slack -max]
      replace_cell $cell $master
      if {$slack > $best_slack + 0.001} {
        set best [list $cell $master $bigger]
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      puts [format "eco final: round %d, setup %.3f ns, no cell of the ECO on the worst path gains by a size" $round $worst]
      break
    }
    lassign $best cell master bigger
    replace_cell $cell $bigger
    incr kept
    puts [format "eco final: round %d, %s %s -> %s, setup %.3f -> %.3f ns" $round [get_full_name $cell] $master $bigger $worst $best_slack]
  }
  puts [format "eco final: %d cells sized, setup %.3f ns" $kept [sta::worst_slack -max]]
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
