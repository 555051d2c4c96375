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

set margin [dict get [list setup 0.0 hold $::env(HOLD_SLACK_MARGIN)] $check]
set path_delay [dict get {setup max hold min} $check]

# The extraction reaches the timer only through the SPEF: timed straight
# after extract_parasitics, the routed chip read +1.10 ns of setup at the
# slow corner, against -1.12 ns from the same wires read back.
if {$::env(ECO_STEP) eq "check"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
  report_slack before
  report_checks -path_delay $path_delay -group_path_count 10 -format end
  if {[sta::worst_slack -$path_delay] >= $margin} {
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
if {$check eq "setup"} {
  repair_design -verbose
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
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
