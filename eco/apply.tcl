# Functional ECO on the routed database

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(PROJECT_DIR)/constraints/eco/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PROJECT_DIR)/flow/route_pre.tcl
# The incremental router takes the wires of the nets that it does not route
# as blockages, and the flow's reservation above comes on top of them. In the
# channel between the SRAM columns that left no vertical room for the new
# cones: in run 027 the guides of eco_net_19118727 ran to x 1,908 um round an
# SRAM for pins within 90 um of x 1,280 to 1,368 um. With these lower
# reservations a trial route of the same placement kept them within 1,397 um
# and the new nets' length fell from 221,169 to 201,873 um.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
global_route -start_incremental

# netlist edits from eco/cone_patch.py
source $::env(ECO_EDITS)
global_connect

# New flops take the names that the Verilog reader gives registers, with
# their brackets escaped. Under the plain names the SPEF that each ECO pass
# writes and reads back did not match their pins (STA-1648, run 019), so
# their nets went unannotated and the hold pass could not repair their scan
# neighbours.
set escaped_flops {}
foreach name $eco_new_flops {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {$escaped ne $name && ![[$block findInst $name] rename $escaped]} {
    error "eco: cannot rename $name to $escaped"
  }
  lappend escaped_flops $escaped
  dict set eco_clock_leaves $escaped [dict get $eco_clock_leaves $name]
  dict set eco_reset_nets $escaped [dict get $eco_reset_nets $name]
}
set eco_new_flops $escaped_flops

# Sweep
# The old cones are walked back from the nets that lost a sink. A gate is
# dead when no output of it drives anything live, and its input nets are
# looked at next. Registers, clock gates, macros and pads are never dead.
# An antenna diode is no load: a net that drives only diodes is dead, and
# its diodes go with it, so that the cells swept do not depend on where the
# flow put its diodes.
# A dead gate whose inputs all come from live nets stays where it is, with
# its outputs left open; only the gates behind it, whose inputs would float,
# are removed. Removed, such a gate would leave a dangling wire on each live
# net that it reads, with that net's metal over less gate area than before.
proc sweep_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==output"]
}
proc sweep_live_loads {net dead} {
  set live 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_antenna* [get_property $cell ref_name]] || [dict exists $dead [get_full_name $cell]]} continue
    incr live
  }
  return [expr {$live + [llength [get_ports -quiet -of_objects $net]]}]
}
set dead [dict create]
set dead_nets [dict create]
set work $eco_cut_nets
while {[llength $work]} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [get_nets -quiet $name]
  if {$net eq "" || [sweep_live_loads $net $dead]} continue
  set driver [sweep_driver $net]
  if {$driver eq ""} {
    dict set dead_nets [get_full_name $net] 1
    continue
  }
  set cell [get_cells -of_objects $driver]
  if {[dict exists $dead [get_full_name $cell]] || [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp|sighold|IOPad)|^RM_} [get_property $cell ref_name]]} {
    continue
  }
  set busy 0
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set other [get_nets -quiet -of_objects $output]
    if {$other ne "" && [sweep_live_loads $other $dead]} {
      set busy 1
    }
  }
  if {$busy} continue
  dict set dead [get_full_name $cell] $cell
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set input [get_nets -quiet -of_objects $pin]
    if {$input ne ""} {
      lappend work [get_full_name $input]
    }
  }
}
# dead gates that read only live nets, and the nets that dead gates drive
set open {}
dict for {name cell} $dead {
  set front 1
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set input [get_nets -quiet -of_objects $pin]
    if {$input eq ""} continue
    set driver [sweep_driver $input]
    if {$driver ne "" && [dict exists $dead [get_full_name [get_cells -of_objects $driver]]]} {
      set front 0
    }
  }
  if {$front} {
    lappend open $name
  }
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set other [get_nets -quiet -of_objects $output]
    if {$other ne ""} {
      dict set dead_nets [get_full_name $other] 1
    }
  }
}
set swept {}
# the diodes on dead nets
dict for {name flag} $dead_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match sg13g2_antenna* [get_property $cell ref_name]]} {
      lappend swept "[get_full_name $cell] [get_property $cell ref_name]"
      delete_instance $cell
    }
  }
}
dict for {name cell} $dead {
  if {$name in $open} {
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set other [get_nets -quiet -of_objects $output]
      if {$other ne ""} {
        disconnect_pin $other $output
      }
    }
  } else {
    lappend swept "$name [get_property $cell ref_name]"
    delete_instance $cell
  }
}
dict for {name flag} $dead_nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    if {[llength [get_pins -quiet -of_objects $net]] || [llength [get_ports -quiet -of_objects $net]]} {
      error "eco: dead net $name still has pins"
    }
    delete_net $net
  }
}
puts "eco: [dict size $dead] dead cells, [llength $open] of them left in place with their outputs open, [llength $swept] cells swept"
puts "eco: left in place: [join $open {, }]"
set report [open $::env(ECO_SWEPT) w]
puts $report [join $swept \n]
close $report

# SPI frame clear ahead of the delay cells
# The fall of spi_cs_n releases the clear of the SPI logic, which is timed as
# recovery at the next rising edge of spi_sclk, as little as 5 ns later.
# Release 1.0's port hold passes put three delay cells at the pad of
# spi_cs_n for the hold of its clk synchronizer in the test modes. On
# release 1.0's final database they take 2.49 ns at the slow corner, and
# the recovery is met by 0.005 ns. The test modes do not time spi_cs_n into
# the clear (constraints/eco/tester.sdc), so every load but the synchronizer
# moves to the pad's own net, ahead of the cells, which gave +2.3 ns there.
# Antenna diodes stay where they are.
set cs_pad_net [[[$block findInst u_pad_spi_cs_n] findITerm p2c] getNet]
set cs_core_net $cs_pad_net
while 1 {
  set next ""
  foreach iterm [$cs_core_net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$next eq ""} break
  set cs_core_net $next
}
if {$cs_core_net eq $cs_pad_net} {
  error "eco: no delay cell behind the pad of spi_cs_n"
}
set clear_loads {}
foreach iterm [$cs_core_net getITerms] {
  if {![$iterm isInputSignal] || [string match *u_cs_sync* [[$iterm getInst] getName]]
      || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
  $iterm disconnect
  $iterm connect $cs_pad_net
  lappend clear_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
if {![llength $clear_loads]} {
  error "eco: nothing but the synchronizer behind the delay cells of spi_cs_n"
}
puts "eco: [join $clear_loads {, }] moved from [$cs_core_net getName] to the pad's net [$cs_pad_net getName]"
set clear_nets [list [$cs_pad_net getName] [$cs_core_net getName]]

# Placement of the new cells
# Each new cell starts at the mean place of the placed cells it connects to
# over nets of up to 16 pins. A flop's clock, reset and scan pins do not count:
# the edit joins them to the first net of their kind that it finds, and in
# run 019 the first clock leaf and reset net pulled all 19 new flops towards
# one buffer. A cell that connects only to other new cells waits for them. Every cell of
# the release is then locked, so that the legalizer moves only new cells.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
# A cell whose every net has more than 16 pins takes the mean over its wide
# nets in a last round.
set pending $added
set widest 16
for {set round 0} {$round < 51 && [llength $pending]} {incr round} {
  if {$round == 50} {
    set widest 100000
  }
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $widest} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
  }
  set pending $left
}
if {[llength $pending]} {
  error "eco: [llength $pending] new cells have no placed neighbour"
}
if {$widest > 16} {
  puts "eco: a new cell placed by its nets of more than 16 pins"
}

# The first places are means of the release's cells alone, so a chain of
# new gates spreads out between its ends: in run 021 a comparator gate of
# the node synchronizer lay 200 um from the gates around it, and the
# first-window flop 125 um from its loads. Each new cell then moves to the
# mean of every neighbour, new ones at their current places, each net
# weighted by one over its other pins, over nets of up to 64 pins, twenty
# times.
proc neighbour_mean {inst} {
  set sx 0.0
  set sy 0.0
  set sw 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 64 || [llength $pins] < 2} continue
    set weight [expr {1.0 / ([llength $pins] - 1)}]
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      set sx [expr {$sx + $weight * $x}]
      set sy [expr {$sy + $weight * $y}]
      set sw [expr {$sw + $weight}]
    }
  }
  if {$sw == 0.0} { return {} }
  return [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
}
for {set round 0} {$round < 20} {incr round} {
  set moved 0.0
  foreach inst $added {
    set place [neighbour_mean $inst]
    if {![llength $place]} continue
    lassign [$inst getLocation] x0 y0
    lassign $place x y
    set moved [expr {max($moved, abs($x - $x0) + abs($y - $y0))}]
    $inst setLocation $x $y
  }
  puts [format "eco: placement round %d, largest move %.1f um" $round [expr {$moved / $dbu}]]
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The global placer then spreads the new cells from those places, with every
# cell of the release fixed, so that they gather where the bins have room
# instead of filling single gaps. Legalized straight from the means, the new
# gates of run 028 lay scattered over 200 by 160 um of the channel between
# the SRAM columns, and the lock detector's decision path of 21 gates had
# nets of 100 to 190 um between neighbours.
global_placement -skip_initial_place -skip_io -density 0.65
# A site of room on each side of every new cell. Legalized side by side, the
# cones of run 028 filled the gaps of the channel between the SRAM columns so
# densely that the router found no vertical track across it: 61 new nets ran
# more than 100 um outside their pins' box, round an SRAM.
# (set_placement_padding -instances goes through the timer's names, which
# the new flops' escaped brackets do not match, so the legalizer's own call
# takes the database's cells.)
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $added] cells added"


proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  return [expr {abs($x - $ox) + abs($y - $oy)}]
}

# Loads of a net, the pins that it drives.
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Distance from a cell to the nearest cell on a net, other than itself.
proc net_distance {inst net} {
  set best ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst} continue
    set d [distance $inst $other]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Of a list of nets, the one nearest to a cell among those with fewer than
# limit loads, or the nearest of all when every net is full.
proc nearest_net {inst nets limit} {
  set open {}
  set all {}
  foreach net $nets {
    set entry [list [net_distance $inst $net] $net]
    lappend all $entry
    if {[load_count $net] < $limit} {
      lappend open $entry
    }
  }
  if {[llength $open]} {
    return [lindex [lsort -integer -index 0 $open] 0 1]
  }
  return [lindex [lsort -integer -index 0 $all] 0 1]
}

# Buffered copies
# The edit joins a new gate that reads a routed signal to the root net of its
# buffer tree, since it compares values through buffers. In run 019 that
# added loads to the root of clear_demod's tree, and the design repair put
# buf_1 fanout buffers in series ahead of paths of the NCO mixer. Each input
# of a new gate now takes the net of the signal's buffer tree (non-inverting
# buffers only) that lies nearest to it and has fewer than 8 loads, the
# Liberty fanout limit.
proc buffer_tree {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        set out [[$cell findITerm X] getNet]
        if {$out ne "NULL" && [lsearch -exact $tree $out] < 0} {
          lappend tree $out
        }
      }
    }
  }
  return $tree
}

set moved 0
foreach inst $added {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} continue
    set best [nearest_net $inst $tree 8]
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts "eco: [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to the buffered copy [$best getName]"
    }
  }
}
puts "eco: $moved inputs of new gates moved to a nearer buffered copy"

# New flops
# Each new flop takes the leaf net of its clock branch and the routed net of
# its reset that lie nearest to it, each with fewer than 8 loads (the Liberty
# fanout limit, which in run 019 the 16 flops of the first-window limit broke
# on one leaf of the register file's gated clock, with 12). It goes into a
# scan chain just ahead of another flop, on the nearest net of that flop's
# scan-enable tree with fewer than 8 loads. The chain it joins grows by one.
#
# The chains must stay within one flop of each other, so the new flops, most
# of them in the register file, go to every chain in turn, and several
# chains pass nowhere near the register file. In run 022 each new flop was
# joined on its own, to the chains in turn: 20 joins were 100 to 1,060 um
# long, and a release flop whose output took such a scan wire
# (timing_loop.offset[1], 505 um) went from 0.42 to 1.02 ns clock to output,
# which failed setup by 0.347 ns into the timing loop. So each chain's share
# of new flops is counted first, the new flops are taken in a nearest-
# neighbour walk over their places, and consecutive ones fill one chain's
# share as one run: the run's first flop goes ahead of the nearest flop of
# its clock root among the chains with a share left, each later one ahead
# of the run's last new flop. A chain then has at most two long scan wires,
# and each long wire gets a sg13g2_buf_4 next to its driver (see Scan join
# repeaters below).

# Clock root of a flop: the cell that starts its clock branch, found through
# clock gates, buffers and inverters, as the scan stitch finds it.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$cell getName]
    }
  }
}

set chain_heads [dict create]
set chain_tails [dict create]
set chain_lengths [dict create]
set chain_lines {}
set chains_in [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $chains_in] \n] {
  if {[regexp {^(\d+), (\d+), (\S+), (\S+)$} $line -> index length first last]} {
    dict set chain_heads $first $index
    dict set chain_tails $index $last
    dict set chain_lengths $index $length
  }
  lappend chain_lines $line
}
close $chains_in
set grown [dict create]
# chain index -> its new flops in the order joined
set runs [dict create]

# the flops of each chain, walked back from its last flop
set members [dict create]
dict for {index last} $chain_tails {
  set inst [$block findInst $last]
  if {$inst eq "NULL"} {
    error "eco: last flop $last of chain $index not found"
  }
  while 1 {
    dict lappend members $index $inst
    set net [[$inst findITerm SCD] getNet]
    set next ""
    while {$next eq ""} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {$master eq "sg13g2_sdfrbpq_1"} {
        set next $cell
      } elseif {$master eq "sg13g2_dllrq_1"} {
        set net [[$cell findITerm D] getNet]
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        break
      }
    }
    if {$next eq ""} break
    set inst $next
  }
  if {[llength [dict get $members $index]] != [dict get $chain_lengths $index]} {
    error "eco: chain $index walks back over [llength [dict get $members $index]] flops, $::env(ECO_CHAINS_IN) lists [dict get $chain_lengths $index]"
  }
}

# each chain's share: one new flop at a time to the shortest chain
set share [dict create]
set totals $chain_lengths
dict for {index length} $chain_lengths {
  dict set share $index 0
}
foreach name $eco_new_flops {
  set shortest ""
  dict for {index length} $totals {
    if {$shortest eq "" || $length < [dict get $totals $shortest]} {
      set shortest $index
    }
  }
  dict incr share $shortest
  dict incr totals $shortest
}

# the new flops in a nearest-neighbour walk, from the one furthest left
set left {}
foreach name $eco_new_flops {
  lappend left [list $name [sta::sta_to_db_inst [get_cells $name]]]
}
set walk {}
set left [lsort -command {apply {{a b} {
  expr {[lindex [[lindex $a 1] getLocation] 0] - [lindex [[lindex $b 1] getLocation] 0]}
}}} $left]
set current [lindex $left 0]
set left [lrange $left 1 end]
while 1 {
  lappend walk [lindex $current 0]
  if {![llength $left]} break
  set best 0
  for {set i 1} {$i < [llength $left]} {incr i} {
    if {[distance [lindex $current 1] [lindex $left $i 1]] < [distance [lindex $current 1] [lindex $left $best 1]]} {
      set best $i
    }
  }
  set current [lindex $left $best]
  set left [lreplace $left $best $best]
}

# The nearest flop of a chain that may take a new flop ahead of it, as
# {flop key}, key {0 or 1 for the same clock leaf or not, distance}:
# flops of the same clock root, on the same clock leaf if there is one,
# since a join across branches needs a hold cell that the passes did not
# always insert (run 019, -0.047 ns at the fast corner), and else the
# nearest. Synchronizer stages, the first flops of chains and new flops are
# left out.
proc scan_neighbour {flop index root leaf} {
  global members eco_new_flops chain_heads
  set neighbour ""
  set neighbour_key ""
  foreach other [dict get $members $index] {
    if {[$other getName] in $eco_new_flops || [string match *sync* [$other getName]]} continue
    if {[dict exists $chain_heads [$other getName]] || [clock_root $other] ne $root} continue
    set key [list [expr {[[$other findITerm CLK] getNet] eq $leaf ? 0 : 1}] [distance $flop $other]]
    if {$neighbour eq "" || [lindex $key 0] < [lindex $neighbour_key 0]
        || ([lindex $key 0] == [lindex $neighbour_key 0] && [lindex $key 1] < [lindex $neighbour_key 1])} {
      set neighbour $other
      set neighbour_key $key
    }
  }
  return [list $neighbour $neighbour_key]
}

set chain ""
foreach name $walk {
  set flop [sta::sta_to_db_inst [get_cells $name]]
  set leaves {}
  foreach leaf [dict get $eco_clock_leaves $name] {
    set net [sta::sta_to_db_net [get_nets $leaf]]
    if {[driver_of $net] eq "NULL"} {
      error "eco: clock leaf $leaf has no driver"
    }
    lappend leaves $net
  }
  set resets {}
  foreach reset [dict get $eco_reset_nets $name] {
    lappend resets [sta::sta_to_db_net [get_nets $reset]]
  }
  set leaf [nearest_net $flop $leaves 8]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  set reset [nearest_net $flop $resets 8]
  [$flop findITerm RESET_B] disconnect
  [$flop findITerm RESET_B] connect $reset

  # The run goes on in the chain whose share is not yet filled; a new run
  # starts in the chain with a share left whose scan neighbour is nearest.
  set root [clock_root $flop]
  set neighbour ""
  set neighbour_key ""
  if {$chain ne "" && [dict get $share $chain] > 0} {
    set index $chain
    set last [lindex [dict get $runs $index] end]
    if {[clock_root $last] eq $root} {
      set neighbour $last
      set neighbour_key [list [expr {[[$last findITerm CLK] getNet] eq $leaf ? 0 : 1}] [distance $flop $last]]
    } else {
      lassign [scan_neighbour $flop $index $root $leaf] neighbour neighbour_key
    }
  } else {
    dict for {candidate left_over} $share {
      if {$left_over == 0} continue
      lassign [scan_neighbour $flop $candidate $root $leaf] other key
      if {$other eq ""} continue
      if {$neighbour eq "" || [lindex $key 0] < [lindex $neighbour_key 0]
          || ([lindex $key 0] == [lindex $neighbour_key 0] && [lindex $key 1] < [lindex $neighbour_key 1])} {
        set neighbour $other
        set neighbour_key $key
        set index $candidate
      }
    }
    set chain $index
  }
  if {$neighbour eq ""} {
    error "eco: no scan flop of the clock root $root for $name"
  }
  # The scan enable is the nearest net of the neighbour's scan-enable tree
  # with fewer than 8 loads. Run 021 took the neighbour's own, and nine
  # buffers of that tree went to 9 or 10 loads.
  set enable [nearest_net $flop [buffer_tree [[$neighbour findITerm SCE] getNet]] 8]
  [$flop findITerm SCE] connect $enable
  set scan_in [[$neighbour findITerm SCD] getNet]
  [$neighbour findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_in
  [$neighbour findITerm SCD] connect [[$flop findITerm Q] getNet]

  dict incr grown $index
  dict incr share $index -1
  dict lappend members $index $flop
  dict lappend runs $index $flop
  puts [format "eco: new flop %s on clock leaf %s (%d loads), reset %s (%d loads), scan enable %s (%d loads), scan chain %d ahead of %s%s, %.1f um" \
    $name [$leaf getName] [load_count $leaf] [$reset getName] [load_count $reset] [$enable getName] [load_count $enable] \
    $index [$neighbour getName] [expr {[lindex $neighbour_key 0] ? " on another leaf" : ""}] [expr {[lindex $neighbour_key 1] / double($dbu)}]]
}

# Scan join repeaters
# Each chain's run of new flops has two scan wires that may be long: from
# the flop ahead of the run (often a release flop, whose own paths the wire
# would slow) to the run's last new flop, and from the run's first new flop
# to the flop after the run. Where such a wire spans over 50 um, a
# sg13g2_buf_4 next to its driver takes it, so that the driver sees one
# buffer input in place of the wire. The repeaters are legalized with the
# new fanout buffers below.
set join_limit [expr {50 * $dbu}]
set join_buffers 0
proc scan_repeater {block driver load name} {
  global added
  set net [$load getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
}
dict for {index run} $runs {
  # the run's entry: the scan input of its last flop, and the flop or cell driving it
  set head [lindex $run end]
  set entry_driver [driver_of [[$head findITerm SCD] getNet]]
  if {$entry_driver ne "NULL" && [distance [$entry_driver getInst] $head] > $join_limit} {
    set name eco_scan_$join_buffers
    scan_repeater $block [$entry_driver getInst] [$head findITerm SCD] $name
    puts [format "eco: scan chain %d, %s to %s, %.1f um: %s next to the driver" $index \
      [[$entry_driver getInst] getName] [$head getName] [expr {[distance [$entry_driver getInst] $head] / double($dbu)}] $name]
    incr join_buffers
  }
  # the run's exit: the scan input that its first flop drives
  set tail [lindex $run 0]
  set exit ""
  foreach iterm [[[$tail findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $tail} { set exit $iterm }
  }
  if {$exit eq ""} {
    error "eco: the first new flop [$tail getName] of chain $index drives no scan input"
  }
  if {[distance $tail [$exit getInst]] > $join_limit} {
    set name eco_scan_$join_buffers
    scan_repeater $block $tail $exit $name
    puts [format "eco: scan chain %d, %s to %s, %.1f um: %s next to the driver" $index \
      [$tail getName] [[$exit getInst] getName] [expr {[distance $tail [$exit getInst]] / double($dbu)}] $name]
    incr join_buffers
  }
}
puts "eco: $join_buffers scan join repeaters"

set chains_out [open $::env(ECO_CHAINS_OUT) w]
puts $chains_out "# Generated by eco/apply.tcl from $::env(ECO_CHAINS_IN) with the new flops of the ECO"
foreach line $chain_lines {
  if {[regexp {^(\d+), (\d+), (.*)$} $line -> index length rest]} {
    if {[dict exists $grown $index]} {
      set length [expr {$length + [dict get $grown $index]}]
    }
    puts $chains_out "$index, $length, $rest"
  } elseif {$line ne "" && ![string match "# Generated*" $line]} {
    puts $chains_out $line
  }
}
close $chains_out
# New nets over the fanout limit
# A new gate's output that drives more than 8 pins (the Liberty fanout
# limit) was left to the first pass's design repair, which on the routed
# database times new nets without wires and put sg13g2_buf_1 in series on
# the first-window select (three, 1.5 ns, run 021). Here the loads are
# split into groups of up to 8 by place, along the longer side of their
# spread, each group behind a sg13g2_buf_4 at its mean place.
#
# A net of release 1.0 that the new logic loads past the limit is treated
# the same way, with its new loads only, so that release 1.0's pins keep
# their nets. In run 028 two gates of release 1.0's clear tree, a
# sg13g2_nor2_1 and the sg13g2_inv_1 after it, took 13 and 19 loads, most
# of them new, and the lock detector's paths through them read -1.2 ns on
# placement estimates after the new gates were sized.
set fanout_buffers 0
set split {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "INPUT"} { lappend loads $other }
    }
    if {[llength $loads] > 8} {
      lappend split [list $net $loads [$inst getName] [llength $loads]]
    }
  }
}
set seen [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $before [[$driver getInst] getName]]} continue
    set all 0
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getIoType] ne "INPUT"} continue
      incr all
      if {![dict exists $before [[$other getInst] getName]]} { lappend loads $other }
    }
    if {$all > 8 && [llength $loads] > 1} {
      lappend split [list $net $loads [[$driver getInst] getName] $all]
    }
  }
}
foreach entry $split {
    lassign $entry net loads driver_name all
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
    set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach load $loads x $xs y $ys {
      lappend keyed [list [expr {$horizontal ? $x : $y}] $x $y $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $keyed] + 7) / 8}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $keyed]} {incr start $size} {
      set group [lrange $keyed $start [expr {$start + $size - 1}]]
      set name eco_fanout_$fanout_buffers
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
      set group_net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $group_net
      set gx 0.0
      set gy 0.0
      foreach item $group {
        lassign $item key x y load
        $load disconnect
        $load connect $group_net
        set gx [expr {$gx + $x}]
        set gy [expr {$gy + $y}]
      }
      set n [llength $group]
      $buffer setLocation [expr {round($gx / $n)}] [expr {round($gy / $n)}]
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      incr fanout_buffers
    }
    puts "eco: [$net getName] of $driver_name drives $all pins: $groups sg13g2_buf_4 in front of [llength $loads] of them"
}
if {$fanout_buffers + $join_buffers} {
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
puts "eco: $fanout_buffers fanout buffers on new loads"

# Timing repair of the new logic at placement
# The new gates keep the sizes that synthesis gave them, and the passes on
# the routed database size one cell a round. In run 028 the first pass read
# -4.93 ns of setup (total -158 ns) into the lock detector, through new gates
# of sg13g2_*_1 and a sg13g2_inv_1 of release 1.0's clear tree that drove 19
# pins (split above since). The resizer sizes new gates and swaps their pins
# for setup on placement estimates here, with every cell of release 1.0
# marked dont-touch so that none is sized, moved or removed, and the
# legalizer then moves only the resized new cells.
# Antenna diodes stay free: a buffer on a net takes some of its diodes to
# its own side of the net (ODB-0370 on a dont-touch diode otherwise).
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    lappend frozen_cells $inst
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts [format "eco: setup before the repair at placement %.3f ns" [sta::worst_slack -max]]
# The repair sizes and swaps pins only. Buffer removal would take the scan
# join and fanout buffers placed above. In trials, rebuffering strung 46
# sg13g2_buf_1 in series behind clear_demod's inverter into the new logic
# (6 ns, level[12] at -1.34 ns after the repair), and gate cloning stopped
# on a load of release 1.0 that it may not disconnect (ODB-0370).
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap" -verbose
foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
set count [llength $added]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set repair_cells [expr {[llength $added] - $count}]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts [format "eco: %d cells from the repair at placement, setup %.3f ns" $repair_cells [sta::worst_slack -max]]

# Every pin of a new cell must be on a net; the timer only warns of a name it
# cannot find.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# Timing at placement, in the log, and a stop there for a trial
estimate_parasitics -placement
puts "eco: timing at placement (placement estimates, slow corner)"
report_checks -path_delay max -path_group clk -group_path_count 5 -format end
report_checks -path_delay max -path_group clk -fields {cap slew fanout} -format full -digits 3
if {[info exists ::env(ECO_STOP_PLACED)]} {
  write_db $::env(ECO_STOP_PLACED)
  exit
}

# Routing
# The wires of every net on a new cell and of every net that lost a sink are
# routed again, and the trunk nets with their double-width rule as well, as
# in the flow's ECO passes.
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name [concat $eco_cut_nets $clear_nets] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set net [sta::sta_to_db_net $net]
    dict set nets [$net getName] $net
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
clock_pad_guides
clock_trunk_guides
detailed_route -output_drc $::env(REPORTS_DIR)/eco_apply_drc.rpt -verbose 1

# Antennas again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_apply_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
