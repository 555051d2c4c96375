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

# Every repair is judged on the extracted wires. repair_design sizes and
# buffers on a Steiner estimate, and a new buffer's nets have no wires yet:
# in run 022 a design pass put a sg13g2_buf_1 with 12 loads (172 fF) behind
# clear_demod, and sign-off read -0.323 ns into nco_mixer.low_a where the
# pass had judged the path met. So repair_design is left out, and
# mend_electrical of flow/eco.tcl sizes drivers, or buffers where no larger
# size exists, on the SPEF.
rename repair_design flow_repair_design

proc repair_design {args} {
  puts "eco: repair_design left out, the mend judges slew and capacitance on the SPEF"
  if {$::env(ECO_CHECK) eq "design"} {
    puts "eco: [mend_fanout 8] nets over the fanout limit buffered"
  }
}

# Fanout: with repair_design left out, nothing held the fanout limit of 8,
# and sign-off found 9 drivers over it, the patch's node_limit registers
# with up to 11 loads. OpenSTA's fanout check crashes in these sessions, so
# loads are counted on the database. Antenna diodes do not count.
proc fanout_misses {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver ne "" && [llength $loads] > $limit} {
      lappend over [list $driver $loads]
    }
  }
  return $over
}

# The loads farthest from the driver move to a sg13g2_buf_4 at their centre,
# so that the driver keeps its nearest loads and the buffer.
proc mend_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over [fanout_misses $limit]
  if {[llength $over]} {
    est::set_parasitics_src placement
  }
  set index 0
  foreach miss $over {
    lassign $miss driver loads
    lassign [$driver getAvgXY] found x0 y0
    set placed {}
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      lappend placed [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y \
                        [$load getInst] [[$load getMTerm] getName]]
    }
    set far [lrange [lsort -real -decreasing -index 0 $placed] 0 [expr {[llength $loads] - $limit}]]
    # Each pin is found by its own name: a list of names that hold escaped
    # brackets, as the new registers' do, finds none.
    set pins {}
    set xs 0.0
    set ys 0.0
    foreach load $far {
      lassign $load distance x y inst pin
      lappend pins [get_pins [$inst getName]/$pin]
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $far]
    set made [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
                -location [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]] \
                -buffer_name fanout_mend_$index -net_name fanout_mend_${index}_net]
    set source [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    est::estimate_parasitic_net [get_nets -of_objects $source]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $made]/X]]
    puts "mend: [get_full_name $source], [expr {[llength $loads]}] loads, [get_full_name $made] takes $count"
    incr index
  }
  return $index
}

# A design pass's check counts slew and capacitance misses in flow/eco.tcl,
# frozen with release 1.0; fanout misses are added as it sets the count.
proc add_fanout_misses {args} {
  if {$::env(ECO_CHECK) eq "design" && $::env(ECO_STEP) eq "check"} {
    set fanout [llength [fanout_misses 8]]
    puts "eco before: $fanout drivers over the fanout limit"
    set ::misses [expr {$::misses + $fanout}]
  }
}
trace add variable ::misses write add_fanout_misses

# Setup repair sizes cells on the worst path, with every net's extracted
# parasitics kept. The margin of 0.1 ns covers the new routes of the resized
# cells' nets, which the kept SPEF does not see, and leaves sign-off more
# than the +0.071 ns of release 1.1.
set setup_margin 0.1
rename repair_timing flow_repair_timing

proc repair_timing {args} {
  if {"-hold" in $args} {
    puts "eco: [mend_scan_hold [lindex $args [expr {[lsearch $args -hold_margin] + 1}]]] scan inputs mended"
    puts "eco: [spare_setup $::setup_room] endpoints with hold met and under $::setup_room ns of setup left unmended"
    return [flow_repair_timing {*}$args]
  }
  if {"-setup" ni $args} {
    return [flow_repair_timing {*}$args]
  }
  return [size_on_spef $::setup_margin 60]
}

# A hold mend must not take the setup that its path needs. A pass loads one
# corner, so a hold pass at the fast corner cannot see setup at the slow one.
# eco/budget.tcl reads the func mode's setup at the slow corner on the
# pass's input database, on its extracted wires, and lists every endpoint
# and input port with less than setup_room. Here, such an endpoint or port
# whose hold is met but below the pass's margin is taken out of the repair,
# for this session only: a delay cell of the repair takes about 0.3 ns at the
# slow corner (0.32 ns ahead of byte_port.ready_sample in run 030), which a
# path with less setup than setup_room cannot carry. One whose hold is
# missed is repaired and named in the log, since its hold would be missed
# otherwise; the setup passes after the hold passes and sign-off judge it.
set setup_room $::env(ECO_SETUP_ROOM)
set budget_spared {}

source $::env(PROJECT_DIR)/eco/budget_object.tcl

proc spare_setup {room} {
  set file $::env(ECO_BUDGET)
  if {![file exists $file]} {
    error "eco hold: no setup budget $file"
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  if {[lindex $lines 0] ne "# eco budget: func slow setup, room $room ns"} {
    error "eco hold: $file is not a budget for a room of $room ns: [lindex $lines 0]"
  }
  # Slacks are read first: each exception makes the timer update again.
  set spare {}
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco hold: unparsed budget line: $line"
    }
    lassign $line name setup
    set object [budget_object $name]
    set hold [get_property $object slack_min]
    if {![string is double -strict $hold] || $hold >= $::env(HOLD_SLACK_MARGIN)} {
      continue
    }
    if {$hold >= 0.0} {
      lappend spare [list $name $object]
      puts [format "eco hold: %s hold %.3f ns kept, setup %.3f ns at the slow corner leaves no room" $name $hold $setup]
    } else {
      puts [format "eco hold: %s hold %.3f ns mended although setup has %.3f ns at the slow corner" $name $hold $setup]
    }
  }
  foreach item $spare {
    lassign $item name object
    # an input port starts its paths, the rest end them
    if {[get_ports -quiet $name] ne "" && [get_property $object direction] eq "input"} {
      set_false_path -hold -from $object
    } else {
      set_false_path -hold -to $object
    }
    lappend ::budget_spared $name
  }
  return [llength $spare]
}

# Hold repair: scan inputs first, on the SPEF. In the hold passes of this
# flow, repair_timing read the scan input of mf_decim.stage_i[28] at
# +0.029 ns at the fast corner (margin 0.05 ns), then +0.052 ns on its own
# parasitics estimate, and inserted nothing. Each scan input below the margin
# gets a sg13g2_dlygate4sd1_1 next to it. A scan input has tens of ns of
# setup slack in shift, and in the other modes its path is one wire from a
# register, so the delay costs no setup.
proc mend_scan_hold {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string match */SCD $name] && $name ni $pins} {
      lappend pins $name
    }
  }
  if {[llength $pins]} {
    est::set_parasitics_src placement
  }
  set index 0
  foreach name $pins {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set made [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_scan_$index -net_name hold_scan_${index}_net]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
    set driver [get_pins [get_full_name $made]/A]
    est::estimate_parasitic_net [get_nets -of_objects $driver]
    puts [format "mend: scan input %s, hold %.3f -> %.3f ns, %s" $name $before [get_property $pin slack_min] [get_full_name $made]]
    incr index
  }
  return $index
}

# flow/eco.tcl, frozen with release 1.0, counts a setup miss only below
# 0 ns, so its margin is raised to the repair's as it is set.
proc raise_setup_margin {args} {
  if {$::env(ECO_CHECK) eq "setup" && $::margin < $::setup_margin} {
    set ::margin $::setup_margin
  }
}
trace add variable ::margin write raise_setup_margin

# Cells on the worst path go one size up, one at a time, and a change stays
# only where the worst slack does not fall and the worst path's endpoint
# gains. replace_cell keeps every net's extracted
# parasitics, so the slack read here is the routed one up to the changed pin
# capacitances. A cell of release 1.0 is sized only where the larger cell
# fits at its place, since the ECO's frozen placement keeps it there. On
# the kit's Liberty 0.1.4, release 1.1's worst path runs from clear_demod
# through a chain of sg13g2_buf_1 cells of release 1.0 that no cell of the
# ECO can speed up enough.
proc size_on_spef {margin rounds} {
  global start_cells
  set rows [row_cells]
  set kept 0
  set buffered 0
  for {set round 0} {$round < $rounds} {incr round} {
    set worst [sta::worst_slack -max]
    if {$worst >= $margin} break
    # The path's cells are read before any is resized: a path point read
    # after replace_cell can name a vertex that no longer exists (OpenSTA
    # stopped on an assertion in the first run of these passes).
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set names {}
    set cells {}
    foreach ref [get_property $path points] {
      # a port gives no cell, or the whole design's
      set cell [get_cells -quiet -of_objects [get_property $ref pin]]
      if {[llength $cell] == 1 && [get_full_name $cell] ni $names} {
        lappend names [get_full_name $cell]
        lappend cells $cell
      }
    }
    # Several paths can share the worst slack, so a change is judged by the
    # worst path's endpoint as well: it stays only where the worst slack
    # does not fall and that endpoint gains.
    set endpoint [get_full_name [get_property $path endpoint]]
    set own $worst
    set best ""
    set best_own $own
    set best_slack $worst
    foreach name $names cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad] || [$inst isDoNotTouch]} continue
      set master [[$inst getMaster] getName]
      set bigger [next_size $master]
      if {$bigger eq ""} continue
      replace_cell $cell $bigger
      set fits [expr {![dict exists $start_cells $name] || [fits_in_row $inst $rows]}]
      set slack [sta::worst_slack -max]
      set gain [get_property [budget_object $endpoint] slack_max]
      replace_cell $cell $master
      if {$fits && $slack >= $worst && $gain > $best_own + 0.001} {
        set best [list $cell $master $bigger]
        set best_own $gain
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      # A buffered stage stays on the same terms as a size.
      set made [expr {$buffered < 3 ? [buffer_slow_stage $buffered] : ""}]
      if {$made ne ""} {
        set slack [sta::worst_slack -max]
        set gain [get_property [budget_object $endpoint] slack_max]
        if {$slack >= $worst && $gain > $own + 0.001} {
          incr buffered
          puts [format "eco setup: round %d, %s kept, setup %.3f -> %.3f ns, %s %.3f -> %.3f ns" \
                  $round $made $worst $slack $endpoint $own $gain]
          continue
        }
        unbuffer $made
        puts [format "eco setup: round %d, %s taken out again: with it setup %.3f -> %.3f ns, %s %.3f -> %.3f ns; without it setup %.3f ns" \
                $round $made $worst $slack $endpoint $own $gain [sta::worst_slack -max]]
      }
      puts [format "eco setup: round %d, setup %.3f ns, no cell on the worst path gains by a size or a buffer" $round $worst]
      break
    }
    lassign $best cell master bigger
    replace_cell $cell $bigger
    set inst [sta::sta_to_db_inst $cell]
    set box [$inst getBBox]
    dict set rows [$box yMin] [get_full_name $cell] [list [$box xMin] [$box xMax]]
    incr kept
    puts [format "eco setup: round %d, %s %s -> %s, setup %.3f -> %.3f ns, %s %.3f -> %.3f ns" $round [get_full_name $cell] \
            $master $bigger $worst $best_slack $endpoint $own $best_own]
  }
  puts [format "eco setup: %d cells sized, %d stages buffered, setup %.3f ns" $kept $buffered [sta::worst_slack -max]]
}

# Where no size gains, the slowest stage of the worst path, a driver's
# output more than 0.5 ns after its input, gets a sg13g2_buf_8 next to the
# driver for all its loads, if the driver has no larger size and is no delay
# cell. A delay cell's delay is its purpose, and a buffer after it only adds
# a stage: in run 030 the last setup pass buffered the output of the hold
# cell hold18575 three times, each round worse (-0.026 to -0.395 ns), and
# kept all three. The buffer's name is returned, or "" for none. In run 028 the
# first pass stopped at -0.737 ns on a sg13g2_nand4_1 of the new lock logic
# (the kit has no larger nand4) that drove 0.140 pF of wire to the lock
# detector's clock gate, 2.0 ns. The new nets are estimated until the next
# extraction, as the fanout mend does.
proc buffer_slow_stage {index} {
  # The path is found again: the sizes tried above leave the old path's
  # points naming timing arcs that no longer exist.
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set previous ""
  set slowest ""
  set slowest_delay 0.5
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    set arrival [get_property $ref arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set delay [expr {$arrival - $previous}]
      set cell [get_cells -quiet -of_objects $pin]
      if {$delay > $slowest_delay && [llength $cell] == 1} {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad] && ![string match sg13g2_dlygate* $master]
            && [next_size $master] eq ""} {
          set slowest $pin
          set slowest_delay $delay
        }
      }
    }
    set previous $arrival
  }
  if {$slowest eq ""} {
    return ""
  }
  set net [get_nets -of_objects $slowest]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {![llength $loads]} {
    return ""
  }
  lassign [[sta::sta_to_db_pin $slowest] getAvgXY] found x y
  est::set_parasitics_src placement
  set made [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
              -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
              -buffer_name setup_stage_$index -net_name setup_stage_${index}_net]
  est::estimate_parasitic_net [get_nets -of_objects $slowest]
  est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $made]/X]]
  puts [format "mend: %s, %.3f ns to its output, %d loads behind %s" [get_full_name $slowest] $slowest_delay \
          [llength $loads] [get_full_name $made]]
  return [get_full_name $made]
}

# A buffer of buffer_slow_stage taken out again: its loads go back to its
# input's net, which is estimated, as it was while the buffer stood.
proc unbuffer {name} {
  set cell [get_cells $name]
  set input [get_pins $name/A]
  set output [get_pins $name/X]
  set source [get_nets -of_objects $input]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  disconnect_pin $source $input
  disconnect_pin $net $output
  foreach load $loads {
    disconnect_pin $net $load
    connect_pin $source $load
  }
  delete_instance $cell
  delete_net $net
  est::estimate_parasitic_net $source
}

# Placed cells by row origin, as dicts of name -> {xMin xMax}, with the rows'
# own extents under the name "row:N". Fillers are out by now.
proc row_cells {} {
  set block [ord::get_db_block]
  set rows [dict create]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] row:$index [list [$box xMin] [$box xMax]]
    incr index
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    set box [$inst getBBox]
    dict set rows [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  }
  return $rows
}

# The cell, at its present size, lies inside a row of its origin and
# overlaps no other placed cell there.
proc fits_in_row {inst rows} {
  set box [$inst getBBox]
  set y [$box yMin]
  set low [$box xMin]
  set high [$box xMax]
  if {![dict exists $rows $y]} { return 0 }
  set inside 0
  dict for {name extent} [dict get $rows $y] {
    lassign $extent other_low other_high
    if {[string match row:* $name]} {
      if {$low >= $other_low && $high <= $other_high} { set inside 1 }
    } elseif {$name ne [$inst getName] && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  return $inside
}

# The incremental global route goes on past congestion, and the detailed
# router settles it. In run 021 the fifth pass put one hold buffer 71 um
# from its place, next to the ECO's new cells, and the incremental route
# stopped there (GRT-0116) where release 1.0's passes had room.
rename global_route flow_global_route

# The reservations of flow/route_pre.tcl are lowered for the incremental
# route, for the reason given in eco/apply.tcl: the wires that stay are
# blockages already.
proc global_route {args} {
  if {"-start_incremental" in $args} {
    set_global_routing_layer_adjustment Metal2 0.4
    set_global_routing_layer_adjustment Metal3 0.3
    set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
  }
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  flow_global_route {*}$args
}

# A release 1.0 cell that cannot grow in place is buffered instead.
# In run 025 the design passes sized place14787 (sg13g2_buf_1, 307 fF
# against 300 fF at the slow corner) to sg13g2_buf_2 three times, and each
# time the frozen placement put it back, since the larger cell overlaps a
# neighbour; sign-off then failed on that pin. mend_electrical of
# flow/eco.tcl, frozen with release 1.0, buffers a driver's loads where
# next_size gives no larger cell. So, while it mends, next_size gives none
# for a release 1.0 cell whose larger size does not fit at its place. The
# flow defines next_size as it is sourced, so the wrapper is put in place
# when the flow first writes its dict "before", after its procedures are
# defined and before any repair.
proc wrap_next_size {args} {
  trace remove variable ::before write wrap_next_size
  rename next_size flow_next_size
  proc next_size {cell} {
    set bigger [flow_next_size $cell]
    if {$bigger eq "" || [info level] < 2 || [lindex [info level -1] 0] ne "mend_electrical"} {
      return $bigger
    }
    upvar 1 dinst inst driver_cell sta_cell
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
      return $bigger
    }
    replace_cell $sta_cell $bigger
    set fits [fits_in_row $inst [row_cells]]
    replace_cell $sta_cell $cell
    if {$fits} {
      return $bigger
    }
    puts "eco keep: $name stays $cell, $bigger overlaps a neighbour, so the mend buffers its loads"
    return ""
  }
}
trace add variable ::before write wrap_next_size

# The clock trunk runs on Metal4 and Metal5 and leaves them only to reach
# its pins, within one routing cell (7.2 um) of a pin, as the trunk rule of
# scripts/clock_tree.tcl reads it. flow/eco.tcl routes the trunk nets again
# in every pass. In run 025 the last pass routed u_pad_clk_chain0_net with
# a 4.3 um Metal3 jog 14 um from its nearest pin, where signal wires held
# the Metal4 track and the Metal5 track of the turn. After each detailed
# route, the wires of a trunk net with such a jog are taken up, with those
# of every signal net that runs on Metal3 to Metal5 near the jog, and routed
# again on their guides; the window grows each round.
rename detailed_route flow_detailed_route

proc detailed_route {args} {
  flow_detailed_route {*}$args
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach window {5 10 20} {
    set jogs [trunk_jogs]
    if {![llength $jogs]} {
      puts "eco trunk: every trunk net on Metal4 and Metal5 away from its pins"
      return
    }
    set nets [dict create]
    set boxes {}
    foreach jog $jogs {
      lassign $jog net length layer x0 y0 x1 y1
      puts [format "eco trunk: %s has %.1f um on %s off its pins at (%.1f, %.1f)-(%.1f, %.1f) um" \
        [$net getName] [expr {double($length) / $dbu}] $layer [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
      dict set nets [$net getName] $net
      set reach [expr {$window * $dbu}]
      lappend boxes [list [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] \
                          [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]]
    }
    foreach net [nets_through $boxes] {
      dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco trunk: [dict size $nets] nets within $window um of the jogs routed again"
    flow_detailed_route {*}$args
  }
  set jogs [trunk_jogs]
  if {[llength $jogs]} {
    puts "eco trunk: [llength $jogs] jogs left below Metal4 away from the pins"
  } else {
    puts "eco trunk: every trunk net on Metal4 and Metal5 away from its pins"
  }
}

# Segments below Metal4 of the trunk nets, from the clk pad to the root
# clock gates (clock_trunk_nets of flow/route_pre.tcl), that run farther than
# 7.2 um from every pin of the net, as lists {net off_length layer x0 y0 x1 y1}.
proc trunk_jogs {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal4 [[$tech findLayer Metal4] getRoutingLevel]
  set reach [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
  set jogs {}
  foreach net [clock_trunk_nets [[[$block findInst u_pad_clk] findITerm p2c] getNet]] {
    if {[$net getWire] eq "NULL"} continue
    set boxes [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {[[$tech findLayer $layer] getRoutingLevel] >= $metal4} continue
      set off [off_pins $boxes [list $x0 $y0] [list $x1 $y1] $reach]
      if {$off > 0} {
        lappend jogs [list $net $off $layer $x0 $y0 $x1 $y1]
      }
    }
  }
  return $jogs
}

# The wire's straight segments, as lists {layer x0 y0 x1 y1}.
proc wire_segments {net} {
  set segments {}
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
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
    set layer [$decoder getLayer]
    set point [lrange [$decoder getPoint] 0 1]
    if {$layer ne "NULL" && [llength $previous] == 3 && [lindex $previous 2] eq [$layer getName]
        && $point ne [lrange $previous 0 1]} {
      lappend segments [list [$layer getName] {*}[lrange $previous 0 1] {*}$point]
    }
    if {$layer ne "NULL"} {
      set previous [list {*}$point [$layer getName]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

# Length of the straight segment from start to end that lies farther than
# reach (along x and along y) from every pin box.
proc off_pins {boxes start end reach} {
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
    if {$across < $side_low || $across > $side_high} continue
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

# Signal nets with a Metal3, Metal4 or Metal5 segment that crosses one of
# the boxes {x0 y0 x1 y1}.
proc nets_through {boxes} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {$layer ni {Metal3 Metal4 Metal5}} continue
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {max($x0, $x1) >= $bx0 && min($x0, $x1) <= $bx1 && max($y0, $y1) >= $by0 && min($y0, $y1) <= $by1} {
          set hit 1
          break
        }
      }
      if {$hit} break
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

source $::env(PROJECT_DIR)/flow/eco.tcl
