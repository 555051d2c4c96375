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

set margin [dict get [list setup 0.0 hold $::env(HOLD_SLACK_MARGIN) design 0.0 skew 0.0] $check]
set path_delay [dict get {setup max hold min design max skew max} $check]

# Registers on port paths of clk, with their clock arrival
# rst_n and spi_cs_n are asynchronous inputs with synchronizers of their own,
# so their first stages are left out.
proc port_registers {} {
  set registers [dict create]
  foreach {direction ports} [list -to [all_outputs] -from [all_inputs -no_clocks]] {
    foreach port $ports {
      if {[get_full_name $port] in {rst_n spi_cs_n}} continue
      foreach path [find_timing_paths $direction $port -path_delay max -group_path_count 8 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set end [expr {$direction eq "-to" ? "startpoint" : "endpoint"}]
        set clock [get_property $path ${end}_clock]
        if {$clock eq "" || [get_full_name $clock] ne "clk"} continue
        set pin [get_pins -quiet [file dirname [get_full_name [get_property $path $end]]]/CLK]
        if {$pin ne ""} {
          dict set registers [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
      }
    }
  }
  return $registers
}

# The fanout count crashes OpenSTA here (CheckFanouts, signal 11), so only
# slew and capacitance decide whether the pass repairs.
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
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
  if {$check eq "skew"} {
    set registers [port_registers]
    set arrivals [dict values $registers]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set misses [expr {$latest - $earliest > 0.4}]
    puts [format "eco before: %d port registers of clk, clock arrivals %.3f to %.3f ns" \
      [dict size $registers] $earliest $latest]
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
if {$check eq "skew"} {
  # Port registers whose clock comes early get a buffer of their own, and
  # delay cells ahead of it until they are within 0.2 ns of the latest one.
  # The buffer keeps the clock edge sharp at the registers.
  set registers [port_registers]
  set latest [tcl::mathfunc::max {*}[dict values $registers]]
  set groups [dict create]
  dict for {pin arrival} $registers {
    if {$arrival < $latest - 0.2} {
      dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
  }
  set index 0
  dict for {net pins} $groups {
    set name port_skew_$index
    # insert_buffer appends a number to the names it is given.
    set drive [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pins] -buffer_name ${name}_drive \
                 -net_name ${name}_drive_net]
    for {set step 0} {$step < 8} {incr step} {
      set arrival [get_property [get_pins [lindex $pins 0]] arrival_max_rise]
      if {$arrival >= $latest - 0.2} break
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins [get_full_name $drive]/A] \
        -buffer_name ${name}_delay$step -net_name ${name}_delay${step}_net
    }
    puts [format "eco: %s, %d registers on %s, %d delay cells, arrival %.3f ns" $name [llength $pins] $net $step \
      [get_property [get_pins [lindex $pins 0]] arrival_max_rise]]
    incr index
  }
} elseif {$check eq "design"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
} elseif {$check eq "setup"} {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin $margin -verbose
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
