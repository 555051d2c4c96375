# ECO on the routed database, one check, mode and corner a pass
# With both corners loaded, OpenSTA gives the forwarded bp_strobe the slow
# corner's latency in fast-corner hold checks, so each pass loads one
# corner and one mode's own SDC, as sign-off does.
#
# A pass runs in two sessions. The first extracts the routed wires, writes
# the SPEF and copies the database when nothing needs repair. Extraction
# drops the router's patches in memory, and the detailed router after a
# repair in the same session stopped on wires it had not touched (DRT-1010,
# non-orthogonal wire), so the repair runs in a second session that reads
# the SPEF instead.

set corner $::env(ECO_CORNER)
set check $::env(ECO_CHECK)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
read_sdc $::env(PROJECT_DIR)/constraints/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  puts [format "eco %s: %s %s, setup %.3f ns (total %.3f ns), hold %.3f ns (total %.3f ns)" \
    $label $::env(ECO_MODE) $::env(ECO_CORNER) [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# setup and hold passes: the slack to reach and the paths to read
if {$check in {setup hold}} {
  set margin [dict get [list setup 0.0 hold $::env(HOLD_SLACK_MARGIN)] $check]
  set path_delay [dict get {setup max hold min} $check]
}

source $::env(PROJECT_DIR)/flow/port_clock.tcl
source $::env(PROJECT_DIR)/flow/port_hold.tcl

# The fanout count crashes OpenSTA here (CheckFanouts, signal 11), so only
# slew and capacitance decide whether the pass repairs.
# Nets on a port face the board, which the ECO cannot change, so they are
# left out.
proc electrical_misses {} {
  return [dict size [electrical_violators]]
}

# repair_design finds its misses from the SPEF but sizes its repair on a
# Steiner tree with the platform's wire RC. Run 011: net _065464_ is routed
# over 662 um around a macro (Steiner tree 245 um), 155 fF extracted against
# 46 fF estimated, so the repair saw 1.36 ns where the SPEF and sign-off read
# 3.10 ns, and left it. What repair_design leaves is mended here, each step
# judged by the SPEF: a resized driver keeps its net's extracted wires.

# Pins over a limit in the timer's view, as a dict pin -> {limit value}.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq "" || [llength [[sta::sta_to_db_net $net] getBTerms]]} continue
      dict set found $pin [list $limit $value]
    } elseif {[regexp {VIOLATED} $line]} {
      error "mend: unparsed line: $line"
    }
  }
  return $found
}

# The next drive strength of the same function, or "" at the top.
proc next_size {cell} {
  if {![regexp {^(.*_)(\d+)$} $cell -> base size]} { return "" }
  set best ""
  foreach lib_cell [get_lib_cells ${base}*] {
    set name [get_name $lib_cell]
    if {![regexp "^[string map {. \\.} $base](\\d+)\$" $name -> other]} continue
    if {$other <= $size || $name in $::env(DONT_USE_CELLS)} continue
    if {$best eq "" || $other < [lindex $best 0]} { set best [list $other $name] }
  }
  return [lindex $best 1]
}

# Register clock pins whose slew is over the limit, as a dict pin -> slew.
# Sign-off holds register clock pins to 150 ps at the typical corner; run
# 012 left one at 204 ps, where a leaf buffer drove a long wire. SRAM clock
# pins are not counted: sign-off does not judge them and the mend leaves
# them, so with only those over, the pass would repair and route for nothing.
proc clock_pin_slews {limit} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco: no slew at [get_full_name $pin]"
    }
    if {$slew > $limit} {
      dict set over [get_full_name $pin] $slew
    }
  }
  return $over
}

# Each clock buffer that drives a clock pin of clock_pin_slews goes one size
# up. Where it is already the largest, the slew comes from the wire to a far
# register, which then gets a sg13g2_buf_8 of its own next to it. Where one
# buffer drives several slow pins, the first pin resizes it and each of the
# others gets a sg13g2_buf_8 as well, since the new size is not timed
# before the pass routes again.
proc mend_clock_slew {limit} {
  set block [ord::get_db_block]
  set resized 0
  set buffered 0
  set done {}
  dict for {pin slew} [clock_pin_slews $limit] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
    if {$driver eq ""} {
      error "eco: no driver of the clock pin $pin"
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set bigger [next_size $master]
    if {$bigger ne "" && $name ni $done} {
      lappend done $name
      replace_cell $cell $bigger
      puts [format "mend: clock pin %s at %.3f ns, %s %s -> %s" $pin $slew $name $master $bigger]
      incr resized
      continue
    }
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set made [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clock_slew_$buffered -net_name clock_slew_${buffered}_net]
    puts [format "mend: clock pin %s at %.3f ns, %s (%s) has no larger size: %s next to it" \
      $pin $slew $name $master [get_full_name $made]]
    incr buffered
  }
  return [expr {$resized + $buffered}]
}

proc mend_electrical {rounds buffer_cell} {
  set block [ord::get_db_block]
  # Nets keep their SPEF; only nets named to estimate_parasitic_net are estimated.
  est::set_parasitics_src placement
  for {set round 0} {$round < $rounds} {incr round} {
    set violators [electrical_violators]
    # driver pin -> list of violating pins on its net
    set nets [dict create]
    foreach pin [dict keys $violators] {
      set p [get_pins -quiet $pin]
      if {$p eq ""} continue ;# a port: the board's
      set net [get_nets -quiet -of_objects $p]
      if {$net eq ""} continue
      set driver ""
      foreach q [get_pins -quiet -of_objects $net -filter "direction==output"] { set driver $q }
      if {$driver eq ""} continue
      # A net on a port faces the board: its load is the board's.
      if {[llength [[sta::sta_to_db_net $net] getBTerms]]} continue
      dict lappend nets [get_full_name $driver] $pin
    }
    set resized 0
    set buffered 0
    dict for {driver pins} $nets {
      # Names are looked up through the timer: the database's own lookup
      # takes no escaped brackets, and found no driver in run 014.
      set driver_cell [get_cells -of_objects [get_pins $driver]]
      set dinst [sta::sta_to_db_inst $driver_cell]
      set master [[$dinst getMaster] getName]
      set bigger [expr {[[$dinst getMaster] isPad] || [[$dinst getMaster] isBlock] ? "" : [next_size $master]}]
      if {$bigger ne ""} {
        replace_cell $driver_cell $bigger
        puts "mend: $driver $master -> $bigger ([join $pins {, }])"
        incr resized
      } else {
        # No larger driver. Over at the driver: a buffer next to it takes
        # every load. Over only at loads, which the wire's resistance slows:
        # a buffer among them takes those loads.
        set loads {}
        foreach pin $pins { if {$pin ne $driver} { lappend loads $pin } }
        set places $loads
        if {$driver in $pins} {
          set loads [lmap q [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction==input"] { get_full_name $q }]
          set places [list $driver]
        }
        set xs {}
        set ys {}
        foreach pin $places {
          set iterm [sta::sta_to_db_pin [get_pins $pin]]
          lassign [$iterm getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
        # insert_buffer needs names of its own (without them it stops, signal 11).
        set made [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -location [list $x $y] \
                    -buffer_name electrical_${round}_$buffered -net_name electrical_${round}_${buffered}_net]
        # insert_buffer leaves the driver's net with its extracted wires and
        # the new net with none, so both are estimated until the next extraction.
        est::estimate_parasitic_net [get_nets -of_objects [get_pins $driver]]
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [get_full_name $made]/X]]
        puts "mend: $driver ($master, no larger size): [get_full_name $made] $buffer_cell at ($x, $y) for [join $loads {, }]"
        incr buffered
      }
    }
    puts "mend round $round: [dict size $violators] pins over, $resized drivers resized, $buffered buffers"
    if {$resized + $buffered == 0} break
  }
  return [dict size [electrical_violators]]
}


# The extraction reaches the timer only through the SPEF: timed straight
# after extract_parasitics, the routed chip read +1.10 ns of setup at the
# slow corner, against -1.12 ns from the same wires read back.
#
# The extraction rules are nominal. Sign-off takes 1.12 and 0.88 times their
# capacitance at the slow and fast corners, and the first ECO of run 010,
# timed at nominal, left -0.34 ns of setup and 71 slew misses that sign-off
# saw, so the capacitance is scaled the same way here.
if {$::env(ECO_STEP) eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  report_slack before
  if {$check eq "clockslew"} {
    set over [clock_pin_slews 0.140]
    set misses [dict size $over]
    puts "eco before: $::env(ECO_MODE) $corner, $misses clock pins over 0.140 ns"
    dict for {pin slew} $over {
      puts [format "  %s %.3f ns" $pin $slew]
    }
  } elseif {$check eq "skew"} {
    # Early port registers move to the mean arrival of all registers of
    # clk, as sign-off measures them; 0.3 ns leaves room under its 0.5 ns.
    set mean [clk_mean_arrival]
    set registers [port_registers]
    set misses 0
    dict for {pin arrival} $registers {
      if {$arrival < $mean - 0.3} {
        incr misses
      }
    }
    set arrivals [dict values $registers]
    puts [format "eco before: %d port registers of clk, clock arrivals %.3f to %.3f ns, mean of all clk registers %.3f ns, %d early by over 0.3 ns" \
      [dict size $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $misses]
  } elseif {$check eq "design"} {
    set misses [electrical_misses]
    puts "eco before: $::env(ECO_MODE) $corner, $misses slew and capacitance misses"
    report_check_types -max_slew -max_capacitance -violators
  } else {
    report_checks -path_delay $path_delay -group_path_count 10 -format end
    set misses [expr {[sta::worst_slack -$path_delay] < $margin}]
  }
  if {!$misses} {
    puts "eco: no $check miss in $::env(ECO_MODE) at the $corner corner"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
  }
  exit
}

read_spef $::env(ECO_SPEF)

# Fillers make way for the new and resized cells and come back at the end.
# Every other cell stays where it is.
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

source $::env(PROJECT_DIR)/flow/route_pre.tcl
global_route -start_incremental
if {$check eq "clockslew"} {
  puts "eco: [mend_clock_slew 0.140] clock buffers resized or added"
} elseif {$check eq "skew"} {
  balance_port_clocks port_skew 0.2
} elseif {$check eq "design"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  puts "eco: [mend_electrical 3 sg13g2_buf_4] slew and capacitance misses left before routing"
} elseif {$check eq "setup"} {
  # The mend comes last: with the placement estimate as the timer's source
  # for changed nets, repair_timing stopped in the incremental global route
  # (GRT-0703, no segment at a pin position, run 012).
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -repair_tns 100 -verbose
  puts "eco: [mend_electrical 3 sg13g2_buf_4] slew and capacitance misses left before routing"
} else {
  repair_timing -hold -hold_margin $margin -verbose
  # Run 013 left bp_chan[0] at -0.0065 ns of output hold, at a register
  # that drives its pad, where repair_timing puts no cell.
  set late [late_hold_ports $margin]
  foreach name $late {
    pad_delay_cell $block $name port_hold_[file rootname [file tail $::env(ECO_OUTPUT)]]_[regsub -all {\W} $name _]
  }
  if {[llength $late]} {
    puts "eco: delay cells at the pads of [join $late {, }]"
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a new or resized cell are routed again.
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# The trunk nets, with their double-width rule, are routed again as well.
# Left in place, one of them lost two pins when the router tore it up next
# to new cells (DRT-0206, checkConnectivity, run 010).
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
puts "eco: [llength $changed] cells new or resized, [dict size $nets] nets routed again"
global_route -end_incremental
clock_pad_guides
clock_trunk_guides
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_MODE)_${check}_${corner}_drc.rpt -verbose 1

# Antennas again
# Two nets that the first ECO of run 010 routed again broke the antenna
# ratio (237 against 200), so the stage's repair is repeated here.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_$::env(ECO_MODE)_${check}_${corner}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
