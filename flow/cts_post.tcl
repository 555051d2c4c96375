# Clock tree, after
# The port budgets and the hold repair need the propagated tree, so the SDC
# is read again now that it exists.
set ::clock_tree_built 1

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

create_ndr -name clock_trunk -width {Metal4:TopMetal1 *2} -spacing {Metal4:TopMetal1 *2}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
puts "clock trunk: [llength $trunk] nets to the root clock gates"
