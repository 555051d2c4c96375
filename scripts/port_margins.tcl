# Host timing margins of each functional port, from the final database
#
# One corner per OpenSTA session, so that no corner's clock latencies reach
# another corner's checks (the forwarded bp_strobe takes its latency from
# the clk tree):
#   MARGINS_CORNER=slow  setup, recovery and max-delay slack
#   MARGINS_CORNER=fast  hold and removal slack
# Other inputs, with their defaults relative to the repository root:
#   MARGINS_ODB          build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb
#   MARGINS_PARASITICS   build/signoff/full/parasitics (one <corner>.spef each)
#   MARGINS_SDC          constraints/func.sdc (release 1.2: constraints/eco/func.sdc)
#   MARGINS_TSV          build/margins/port_margins_<corner>.tsv
#
# The ports come from the constraints as the timer holds them (write_sdc):
# a port with an input or output delay is timed, a port that carries a
# clock definition is a clock, a port under case analysis is static. A
# signal port that is none of these fails, as does a port with a delay and
# no timed path for the corner's check, unless a false path for that check
# names the port, and so does a timed port with a negative margin. Bus bits
# are grouped into one row per bus, with the worst bit named. The table is
# written only when every port passes; each miss is printed on a line of its
# own.

proc fail {text} {
  puts "PORT MARGINS FAIL: $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot run, $path not found"
  }
}

# corner views
# The Liberty files are those that sign-off reads for the corner: the
# standard cells and the 64x64 SRAM from the flow's platform, the pads and
# the 256x32 SRAM from the kit.
set corners {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C
        side max check setup}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C
        side min check hold}
}
if {![info exists ::env(MARGINS_CORNER)] || ![dict exists $corners $::env(MARGINS_CORNER)]} {
  fail "cannot run, MARGINS_CORNER must be one of [dict keys $corners]"
}
set corner $::env(MARGINS_CORNER)
set view [dict get $corners $corner]
set corner_name [dict get $view stdcell]
set side [dict get $view side]
set check [dict get $view check]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set odb [setting MARGINS_ODB build/flow/results/ihp-sg13g2/muriqui_crx/base/6_final.odb]
set parasitics [setting MARGINS_PARASITICS build/signoff/full/parasitics]
set sdc [setting MARGINS_SDC constraints/func.sdc]
set tsv [setting MARGINS_TSV build/margins/port_margins_$corner.tsv]
set spef $parasitics/$corner_name.spef
# A table from an earlier run must not stand for this one.
file delete $tsv

foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "cannot run, $name is not set"
  }
}
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view stdcell].lib \
  $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib \
  $platform_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_[dict get $view sram].lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_[dict get $view sram].lib]
foreach path [concat $libraries [list $odb $spef $sdc]] {
  need_file $path
}

foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $odb} message]} {
  fail "cannot read $odb: $message"
}

# constraints
# The mode file sources its parts by paths from the repository root, the
# folder above constraints/ (a release's own mode files lie one level
# deeper, in constraints/eco).
set here [pwd]
set sdc [file normalize $sdc]
set root [file dirname $sdc]
while {[file tail $root] ne "constraints" && [file dirname $root] ne $root} {
  set root [file dirname $root]
}
if {[file tail $root] ne "constraints"} {
  fail "cannot run, $sdc does not lie under a constraints folder"
}
cd [file dirname $root]
set status [catch {read_sdc $sdc} message]
cd $here
if {$status} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# parasitics
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
# Every driver must be annotated, but for the bond nets between a port and
# its pad cell, which have no routed wire and so no entry in the SPEF, and
# outputs on no net at all (the dead gates that release 1.2's ECO leaves in
# place with their outputs open), which drive nothing.
if {[catch {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
} message]} {
  fail "cannot report the parasitic annotation: $message"
}
set counts {}
set listed {unannotated {} partial {}}
set section {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    dict set counts $section $count
  } elseif {[string trim $line] ne "" && $section ne ""} {
    dict lappend listed $section [string trim $line]
  } elseif {[string trim $line] ne ""} {
    fail "cannot read the parasitic annotation report line: $line"
  }
}
if {[dict size $counts] != 2} {
  fail "cannot read the parasitic annotation report"
}
dict for {section names} $listed {
  if {[llength $names] != [dict get $counts $section]} {
    fail "the parasitic annotation report lists [llength $names] $section drivers, not [dict get $counts $section]"
  }
}
if {[dict get $counts partial] > 0} {
  fail "$spef annotates [dict get $counts partial] drivers partially, first [lindex [dict get $listed partial] 0]"
}
set block [ord::get_db_block]
set bond 0
set open 0
set bare {}
foreach name [dict get $listed unannotated] {
  if {[$block findBTerm $name] ne "NULL"} {
    incr bond
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isPad]} {
    incr bond
    continue
  }
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open
    continue
  }
  lappend bare $name
}
if {[llength $bare]} {
  fail "$spef leaves [llength $bare] drivers unannotated, first [lindex $bare 0]"
}
puts "parasitics: $spef, $bond port and pad bond nets without wires, $open outputs on no net"

# constraints as the timer holds them
# write_sdc gives one command per port and delay side. Its output is read
# in a safe interpreter in which the object queries return "kind:name"
# words; the commands that sort the ports are recorded, those that do not
# are passed over by name, and any other command fails.
namespace eval ::margins {
  variable delayed {}
  variable clocks {}
  variable static {}
  variable false_paths {}
  variable passed_over {
    current_design set_units set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_clock_sense set_propagated_clock
    set_disable_timing set_multicycle_path set_max_delay set_min_delay
    set_driving_cell set_load set_max_capacitance set_max_transition
    set_max_fanout set_timing_derate set_input_transition set_fanout_load
    set_operating_conditions set_wire_load_model set_wire_load_mode
    set_ideal_network set_clock_gating_check set_min_pulse_width group_path
    set_max_time_borrow set_data_check set_sense set_resistance
  }

  # The "kind:name" words in a nested list.
  proc objects {value} {
    set found {}
    foreach item $value {
      if {[regexp {^(port|clock|pin|cell|net|lib_cell|lib_pin):(.+)$} $item -> kind name]} {
        lappend found [list $kind $name]
      } elseif {[llength $item] > 1} {
        lappend found {*}[objects $item]
      }
    }
    return $found
  }

  proc ports_in {value} {
    set names {}
    foreach object [objects $value] {
      lassign $object kind name
      if {$kind eq "port"} {
        lappend names $name
      }
    }
    return $names
  }

  # set_input_delay / set_output_delay value ?options? objects
  proc port_delay {direction args} {
    variable delayed
    set clock -
    set sides {}
    for {set at 1} {$at < [llength $args] - 1} {incr at} {
      set word [lindex $args $at]
      switch -- $word {
        -clock { set clock [lindex [objects [lindex $args [incr at]]] 0 1] }
        -reference_pin { incr at }
        -max { lappend sides max }
        -min { lappend sides min }
      }
    }
    if {$sides eq {}} {
      set sides {max min}
    }
    foreach port [ports_in [lindex $args end]] {
      foreach delay_side $sides {
        dict set delayed $port $delay_side $clock 1
      }
    }
  }

  proc clock {args} {
    variable clocks
    set name -
    set at [lsearch -exact $args -name]
    if {$at >= 0} {
      set name [lindex $args $at+1]
    }
    foreach port [ports_in [lindex $args end]] {
      dict set clocks $port $name
    }
  }

  proc case {value objects} {
    variable static
    foreach port [ports_in $objects] {
      dict set static $port "case analysis $value"
    }
  }

  proc logic {value objects} {
    variable static
    foreach port [ports_in $objects] {
      dict set static $port "logic $value"
    }
  }

  proc false_path {args} {
    variable false_paths
    set sides {}
    if {"-setup" in $args} { lappend sides max }
    if {"-hold" in $args} { lappend sides min }
    if {$sides eq {}} {
      set sides {max min}
    }
    set ports {}
    foreach key {-from -rise_from -fall_from -to -rise_to -fall_to} {
      set at [lsearch -exact $args $key]
      if {$at >= 0} {
        lappend ports {*}[ports_in [lindex $args $at+1]]
      }
    }
    foreach port $ports {
      foreach path_side $sides {
        dict set false_paths $port $path_side 1
      }
    }
  }

  proc unknown_command {args} {
    error "write_sdc gives a command this script does not sort: [lindex $args 0]"
  }

  proc read_back {file} {
    variable passed_over
    set reader [interp create -safe]
    foreach kind {port clock pin cell net lib_cell lib_pin} {
      $reader eval [list proc get_${kind}s {names args} [format {lmap name $names { string cat %s: $name }} $kind]]
    }
    foreach command $passed_over {
      $reader eval [list proc $command {args} {}]
    }
    interp alias $reader set_input_delay {} ::margins::port_delay input
    interp alias $reader set_output_delay {} ::margins::port_delay output
    interp alias $reader create_clock {} ::margins::clock
    interp alias $reader create_generated_clock {} ::margins::clock
    interp alias $reader set_case_analysis {} ::margins::case
    interp alias $reader set_logic_zero {} ::margins::logic 0
    interp alias $reader set_logic_one {} ::margins::logic 1
    interp alias $reader set_logic_dc {} ::margins::logic X
    interp alias $reader set_false_path {} ::margins::false_path
    interp alias $reader unknown {} ::margins::unknown_command
    set channel [open $file]
    set text [read $channel]
    close $channel
    set status [catch {$reader eval $text} message]
    interp delete $reader
    if {$status} {
      error $message
    }
  }
}

set channel [file tempfile written .sdc]
close $channel
write_sdc -no_timestamp -digits 6 $written
set status [catch {::margins::read_back $written} message]
file delete $written
if {$status} {
  fail "cannot sort the ports: $message"
}
foreach section {delayed clocks static} {
  if {[dict size [set ::margins::$section]] == 0} {
    fail "no $section ports found in $sdc"
  }
}

# each port
proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc full_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  get_full_name $object
}

# The worst path for one check through one port: slack, role, clocks and the
# far end, or an empty list when no path is timed.
proc worst_path {port direction side} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  foreach end [find_timing_paths $through [get_ports $port] -path_delay $side \
                 -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [$end slack]
    if {$worst ne {} && $slack >= [lindex $worst 0]} {
      continue
    }
    set path [$end path]
    set launch [full_name [get_property $end startpoint_clock]]
    set capture [full_name [get_property $end endpoint_clock]]
    set far [expr {$direction eq "input" ? [full_name [get_property $end endpoint]] : [full_name [get_property $end startpoint]]}]
    set role [$end check_role]
    if {[$end is_path_delay]} {
      set role "$role max_delay"
    }
    set worst [list $slack $role "$launch>$capture" $far]
  }
  return $worst
}

set rows {}
set misses {}
set timed 0
set ports {}
foreach port [get_ports *] {
  set direction [sta::pin_direction [sta::get_port_pin $port]]
  if {$direction in {power ground}} {
    continue
  }
  set name [get_full_name $port]
  set bus $name
  regexp {^(.*)\[\d+\]$} $name -> bus
  dict lappend ports $bus [list $name $direction]
}

foreach bus [lsort [dict keys $ports]] {
  set bits [dict get $ports $bus]
  set direction [lindex $bits 0 1]
  set width [llength $bits]
  set kinds {}
  set worst {}
  foreach bit $bits {
    set name [lindex $bit 0]
    if {[dict exists $::margins::clocks $name]} {
      dict set kinds clock "clock [dict get $::margins::clocks $name]"
      if {[dict exists $::margins::delayed $name]} {
        dict append kinds clock ", its port delay marks it constrained"
      }
    } elseif {[dict exists $::margins::static $name]} {
      dict set kinds static [dict get $::margins::static $name]
    } elseif {![dict exists $::margins::delayed $name]} {
      lappend misses "$name has no port delay, clock or case analysis"
    } elseif {![dict exists $::margins::delayed $name $side]} {
      if {[dict exists $::margins::false_paths $name $side]} {
        dict set kinds false_path "no -$side delay, false path for $check"
      } else {
        lappend misses "$name has a port delay but no -$side delay, so its $check is not timed"
      }
    } else {
      set path [worst_path $name $direction $side]
      if {$path eq {}} {
        if {[dict exists $::margins::false_paths $name $side]} {
          dict set kinds false_path "false path for $check"
        } else {
          lappend misses "$name has a -$side port delay but no timed $check path"
        }
        continue
      }
      incr timed
      if {[lindex $path 0] < 0} {
        lappend misses "$name has a negative $check margin, [ns [lindex $path 0]] ns to [lindex $path 3]"
      }
      if {$worst eq {} || [lindex $path 0] < [lindex $worst 0]} {
        set worst [linsert $path 1 $name]
      }
    }
  }
  if {$worst ne {}} {
    lassign $worst slack bit role clocks far
    lappend rows [list $bus $direction $width timed $check $corner_name [ns $slack] $bit $role $clocks $far]
  }
  foreach kind {false_path clock static} {
    if {[dict exists $kinds $kind]} {
      lappend rows [list $bus $direction $width $kind $check $corner_name - - - - [dict get $kinds $kind]]
    }
  }
  if {[dict size $kinds] + ($worst ne {}) > 1} {
    lappend misses "$bus mixes bits of kinds [concat [dict keys $kinds] [expr {$worst ne {} ? "timed" : ""}]]"
  }
}

if {$timed == 0} {
  lappend misses "no port has a timed $check path"
}
if {[llength $rows] == 0} {
  lappend misses "no rows"
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "PORT MARGINS MISS: $miss"
  }
  fail "[llength $misses] misses in the $check table at $corner_name"
}

# table
file mkdir [file dirname $tsv]
set channel [open $tsv w]
puts $channel "# Port margins of the func mode at $corner_name ($check), written by port_margins.tcl"
puts $channel "# from [file normalize $odb], $spef and $sdc"
puts $channel [join {port direction bits kind check corner slack_ns worst_bit role clocks far_point_or_note} \t]
foreach row $rows {
  puts $channel [join $row \t]
}
close $channel
set timed_rows [lsearch -all -inline -index 3 $rows timed]
set least [lindex [lsort -real -index 6 $timed_rows] 0]
puts "PORT MARGINS PASS: $corner_name $check, [llength $timed_rows] timed ports and buses, worst [lindex $least 6] ns at [lindex $least 7], table $tsv"
