# Clock tree, after
# The port budgets and the hold repair need the propagated tree, so the SDC
# is read again now that it exists.
set ::clock_tree_built 1

# Clock root without the builder's levels
# The tree builder treats every net at the clock root as a tree of its own
# and roots it at the middle of its sinks: the first repeater of a branch
# lies up to 600 um from the gates beside it, so its buffer sat halfway and
# drove long wires both ways, two levels deep (0.28 ns a gate level in the
# run 012 trials). Here every buffer the builder put below a root buffer (a
# gate's first buffer, or the trunk's at the root) goes, with its dummy
# loads, and the root buffer drives the gates beside it and the branch's
# first repeater directly, in groups of at most eight under buffers of
# their own at the root.
proc flatten_root {block root} {
  set net [[$root findITerm X] getNet]
  set sinks {}
  set made {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^clk(buf|load)_} [$inst getName]]} {
        lappend made $inst
        set out [$inst findITerm X]
        if {$out eq "NULL"} { set out [$inst findITerm Y] }
        if {[$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } else {
        lappend sinks $iterm
      }
    }
  }
  # The builder's own nets: the outputs of the cells it made.
  set inner {}
  foreach inst $made {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inner [$iterm getNet]
      }
    }
  }
  foreach sink $sinks {
    $sink disconnect
  }
  foreach inst $made {
    odb::dbInst_destroy $inst
  }
  foreach gone $inner {
    odb::dbNet_destroy $gone
  }
  # The branch's first repeater (not a gate) goes first, so that it stays
  # on the root buffer.
  set ordered [lsort -command {apply {{a b} {
    set ga [expr {[[[$a getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
    set gb [expr {[[[$b getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
    expr {$ga - $gb}
  }}} $sinks]
  set input [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  set group 0
  set driver $net
  set count 0
  foreach sink $ordered {
    if {$count == 8} {
      incr group
      set fan [odb::dbInst_create $block [$root getMaster] [$root getName]_fan$group]
      set driver [odb::dbNet_create $block [$root getName]_fan${group}_net]
      $driver setSigType CLOCK
      [$fan findITerm A] connect $input
      [$fan findITerm X] connect $driver
      $fan setLocation $x $y
      $fan setPlacementStatus PLACED
      set count 0
    }
    $sink connect $driver
    incr count
  }
  return [list [llength $made] [llength $sinks] [expr {$group + 1}]]
}

set block [ord::get_db_block]
set removed 0
set roots 0
foreach inst [$block getInsts] {
  if {[regexp {(_chain0|^u_pad_clk_chain0)$} [$inst getName]]} {
    lassign [flatten_root $block $inst] gone sinks groups
    incr removed $gone
    incr roots
  }
}
puts "clock root: $roots root buffers drive their gates and first repeaters directly, $removed builder cells removed"


# Clock buffers over the fanout limit
# On a small gated net the builder can hang sixteen leaf buffers on the
# root buffer (clk_counter of the timing loop), against IHP's limit of 8.
# Their loads are split by position under new buffers.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= 8} continue
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 1 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$inst getName]_split$group
    set split [odb::dbInst_create $block $buffer_master $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $split_net
      incr sum_x $x
      incr sum_y $y
    }
    [$split findITerm A] connect $net
    [$split findITerm X] connect $split_net
    $split setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $split setPlacementStatus PLACED
  }
  puts "clock fanout: [$net getName] split into $groups groups"
}
global_connect
detailed_placement

source $::env(CRX_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers of clk that the tree clocks early are brought to the mean
# arrival of all registers of clk, as sign-off measures them, before the
# repair times the paths around them (flow/port_clock.tcl).
# The flow's SDC leaves the test enables free; the port registers are those
# of the functional mode, as sign-off counts them.
source $::env(PROJECT_DIR)/flow/port_clock.tcl
set_case_analysis 0 [get_ports {scan_en bist_en}]
balance_port_clocks port_tree 0.2
unset_case_analysis [get_ports {scan_en bist_en}]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Trunk: every net from the clk pad through the tree's buffers to the root
# clock gates, at double width and spacing on Metal4 and above.
set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set parent [dict create [$pad_net getName] ""]
set queue [list $pad_net]
set trunk {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      for {set name [$net getName]} {$name ne ""} {set name [dict get $parent $name]} {
        if {$name ni $trunk} {
          lappend trunk $name
        }
      }
    } elseif {[string match sg13g2_buf_* $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && ![dict exists $parent [$out getName]]} {
        dict set parent [$out getName] [$net getName]
        lappend queue $out
      }
    }
  }
}

# The repeater chains that carry each root gate's clock to its loads are
# long top-level clock wires too, and get the same rule.
foreach inst [$block getInsts] {
  if {[regexp {_chain[0-9]+$} [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getName] ni $trunk} {
      lappend trunk [$net getName]
    }
  }
}

create_ndr -name clock_trunk -width {Metal4:TopMetal1 *2} -spacing {Metal4:TopMetal1 *2}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [llength $trunk] nets of the trunk and the root gates' chains"
