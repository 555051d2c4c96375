# Scan chains stitched by location on the placed database

set block [ord::get_db_block]
set chain_count 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock root of a flop: the cell that starts its clock branch, found
# through clock gates, buffers and inverters.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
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

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 40 "no pad $pad"
  }
  return [[$inst findITerm $pin] getNet]
}

# Flops in columns of this width, west to east, up and down in turn.
proc serpentine {flops column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / $column_width))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# flops by clock branch
# In test mode the adc_clk and spi_sclk domains run on clk through their
# clock muxes, which puts them on branches of their own.
set clk_root u_pad_clk
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  lassign [$inst getLocation] x y
  set flop [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  dict lappend domains [clock_root $inst] $flop
}
if {![dict exists $domains $clk_root]} {
  utl::error FLW 41 "no scan flop on the clk pad's tree"
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
  puts "scan: [llength $flops] flops clocked from $root"
}

# Chain heads
# The scan inputs are adc_i pads, which the functional modes time on
# adc_clk, and a scan data pin is checked even while scan_en is low. Chains
# 1 and up therefore start on the adc_clk branch, the south part of it in
# chain 1. Chain 0 starts on the spi_sclk branch, as adc_clk to spi_sclk
# leaves 25 ns. Every chain then changes branch exactly once.
set adc_root [lsearch -inline -glob [dict keys $domains] *u_adc_clk_mux*]
set spi_root [lsearch -inline -glob [dict keys $domains] *u_spi_clk_mux*]
if {[dict size $domains] != 3 || $adc_root eq "" || $spi_root eq ""} {
  utl::error FLW 42 "expected the clk, adc_clk and spi_sclk branches, found [dict keys $domains]"
}
set heads [dict create 0 [dict get $domains $spi_root]]
set adc_flops [lsort -real -index 2 [dict get $domains $adc_root]]
set sharing [expr {$chain_count - 1}]
set start 0
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set size [expr {[llength $adc_flops] / $sharing + ($chain - 1 < [llength $adc_flops] % $sharing)}]
  dict set heads $chain [lrange $adc_flops $start [expr {$start + $size - 1}]]
  incr start $size
}

# chain lengths balanced within one flop
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The clk flops fill the chains in bands from south to north.
set column_width 40.0
set clk_flops [lsort -real -index 2 [dict get $domains $clk_root]]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [serpentine [dict get $heads $chain] $column_width]
  set band_size [expr {[lindex $lengths $chain] - [llength $head]}]
  set band [lrange $clk_flops $start [expr {$start + $band_size - 1}]]
  incr start $band_size
  lappend chains [list $head [serpentine $band $column_width]]
}

# A synchronizer's first stage never ends a chain or a chain's head. The
# last flop of a head feeds the lockup latch, which is no scan flop and so
# takes it whatever scan_en is; in run 014 that gave u_adc_reset.stage1 a
# second load. The nearest other flop moves to the end instead.
proc is_first_stage {flop} {
  return [regexp {\.stage1\$} [[lindex $flop 0] getName]]
}

proc end_off_first_stage {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $flops $index]]} {
      return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }
  }
  utl::error FLW 43 "a scan chain part of synchronizer first stages only"
}

set tech_db [ord::get_db]
set latch_master [$tech_db findMaster sg13g2_dllrq_1]
set tie_master [$tech_db findMaster sg13g2_tiehi]
set mux_master [$tech_db findMaster sg13g2_mux2_1]
set scan_enable [pad_net $block u_pad_scan_en p2c]
set test_mode [pad_net $block u_pad_test_mode p2c]

set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $chains $chain] head band
  set head [end_off_first_stage $head]
  set order [end_off_first_stage [concat $head $band]]

  # scan input from the adc_i pad, scan enable from the scan_en pad
  set previous [pad_net $block u_pad_adc_i_$chain p2c]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    incr position

    # Lockup latch where the chain leaves its head branch: it is clocked
    # by the launching branch and open while that clock is low, so the
    # next branch can be late by half a shift period without a hold miss.
    if {$position == [llength $head] + 1} {
      set launch [lindex [lindex $head end] 0]
      lassign [lrange $flop 1 2] x y
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_$chain]
      place_near $latch $x $y
      place_near $tie $x $y
      set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
      set latch_out [odb::dbNet_create $block scan_lockup_q_$chain]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_out
      set previous $latch_out
      lappend report "# chain $chain: lockup latch scan_lockup_$chain after flop [llength $head],\
        from [clock_root $launch] to the clk tree"
    }

    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
  }

  # The pad's functional driver moves to A0 of a test_mode mux, whose A1
  # takes the chain's last flop. Synthesis folded the RTL's constant scan
  # output into that driver, so no tie cell is left to replace.
  set pad_in [pad_net $block u_pad_bp_data_$chain c2p]
  set driver [net_driver $pad_in]
  set functional [odb::dbNet_create $block scan_out_func_$chain]
  $driver disconnect
  $driver connect $functional
  set mux [odb::dbInst_create $block $mux_master scan_out_mux_$chain]
  lassign [$driver getAvgXY] found x y
  place_near $mux [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $pad_in

  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  lappend report [list $chain [llength $order] $first $last]
  puts "scan: chain $chain, [llength $order] flops, [llength $head] on [clock_root [lindex $head 0 0]], $first to $last"
}

global_connect

# chain list for the scan shift simulation
set path [file join $::env(WORK_HOME) scan_chains.txt]
set file [open $path w]
puts $file "# Generated by scripts/scan_stitch.tcl: index, length, first flop, last flop"
foreach line $report {
  if {[string match "#*" $line]} {
    puts $file $line
  } else {
    puts $file [join $line ", "]
  }
}
close $file

# Buffer the scan enable and the new test_mode loads. Case analysis holds
# test_mode constant in the flow SDC, and repair_design leaves such nets
# alone, so it is lifted for this repair and set again after.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/3_7_scan.odb
