# Workload clock power by gated branch, from a sign-off folder

proc fail {text} {
  puts "CLOCK POWER FAIL: $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot run, $path not found"
  }
}

proc plain {name} {
  return [string map [list \\ {}] $name]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

set root [file normalize [file dirname [info script]]/..]
set signoff build/signoff/eco
if {[info exists ::env(CLOCK_POWER_SIGNOFF)]} {
  set signoff $::env(CLOCK_POWER_SIGNOFF)
}
set signoff [file normalize $signoff]
set table build/scr/clock_power.tsv
if {[info exists ::env(CLOCK_POWER_TSV)]} {
  set table $::env(CLOCK_POWER_TSV)
}

# sign-off figures
need_file $signoff/report.json
set stream [open $signoff/report.json]
set report [read $stream]
close $stream
set figures {}
foreach key {power_mw clock_power_mw} {
  if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $report -> value]} {
    fail "cannot run, no figure $key in $signoff/report.json"
  }
  dict set figures $key $value
}

# power setup of sign-off
# The inputs are taken from the power check's own script, so that the
# Liberty files are exactly those it read. Its paths name the folder where
# it ran, and are moved to this folder.
need_file $signoff/power/power.tcl
set stream [open $signoff/power/power.tcl]
set setup [read $stream]
close $stream
set reader [interp create -safe]
$reader eval {namespace eval ::so {}}
foreach line [split $setup \n] {
  if {[regexp {^set ::so::(here|libs|odb|spef|annotate) } $line]} {
    $reader eval $line
  }
}
foreach name {here libs odb spef annotate} {
  if {[catch {$reader eval [list set ::so::$name]} value]} {
    fail "cannot run, no ::so::$name in $signoff/power/power.tcl"
  }
  set moved [string map [list [file dirname [$reader eval {set ::so::here}]]/ $signoff/] $value]
  set $name $moved
}
interp delete $reader
set ports $signoff/power/ports.sdc
set clocks_sdc $root/constraints/clocks.sdc
foreach path [list {*}$libs $odb $spef $annotate $ports $clocks_sdc] {
  need_file $path
}

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $annotate
puts "inputs: $odb, $spef, $annotate"

# power as sign-off has it
# report_power sums in single precision and sign-off in double, so the two
# totals differ by about 0.001%.
sta::redirect_string_begin
report_power -digits 6
set power_report [sta::redirect_string_end]
puts $power_report
if {![regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> reported_total]
    || ![regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> reported_clock]} {
  fail "cannot run, unparsed report_power"
}
set power_mw [dict get $figures power_mw]
if {abs($reported_total * 1e3 - $power_mw) > 0.005 * $power_mw} {
  fail "report_power gives [mw $reported_total] mW, sign-off's power_mw is $power_mw"
}

# instance power, annotation and cells without outputs
# An instance with no output pin belongs to OpenSTA's clock group even when
# no clock is defined, which is what the Clock row of report_power holds here.
set block [ord::get_db_block]
set kinds [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK" || [string match PAD* $type]} {
    dict set kinds [plain [$inst getName]] $type
  }
}
set power [dict create]
set unannotated [dict create]
set no_output_cells 0
set no_output_power 0.0
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set name [plain [get_full_name $inst]]
  set values [sta::instance_power $inst $scene]
  dict set power $name $values
  set outputs 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
    if {[$pin net] ne "NULL" && [lindex [get_property $pin activity] 2] ne "user"} {
      dict set unannotated [plain [get_full_name $pin]] 1
    }
  }
  if {$outputs == 0 && ![dict exists $kinds $name]} {
    incr no_output_cells
    set no_output_power [expr {$no_output_power + [lindex $values 3]}]
  }
}
set summed_total 0.0
dict for {name values} $power {
  set summed_total [expr {$summed_total + [lindex $values 3]}]
}
puts "instances: [dict size $power] with Liberty, [mw $summed_total] mW summed"
puts "cells without outputs: $no_output_cells, [mw $no_output_power] mW (report_power Clock row [mw $reported_clock] mW)"

# clock pin share of the registers and macros
# OpenSTA gives the internal power of an instance, not of a pin. With the
# outputs of every register and macro held still (their duty kept, so that
# the states of the Liberty's when conditions keep their weights), what is
# left is the power of the input pins, and doubling the rate of the clock
# pins alone adds exactly the clock pins' part. The annotation is put back
# afterwards and every figure is checked against the first one.
proc annotated {pin} {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($key)]} {
    fail "pin [plain [get_full_name $pin]] has no activity in $::annotate"
  }
  return $::so::activity($key)
}

set clock_pins [all_registers -clock_pins]
foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach name {A_CLK A_BIST_CLK} {
    lappend clock_pins {*}[get_pins -quiet -of_objects $inst -filter "name == $name"]
  }
}
set owners [dict create]
foreach pin $clock_pins {
  dict set owners [plain [get_full_name [$pin instance]]] [$pin instance]
}
set held {}
dict for {name inst} $owners {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[$pin net] eq "NULL"} continue
    sta::set_power_pin_activity $pin 0.0 [lindex [annotated $pin] 1]
    lappend held $pin
  }
}
set still [dict create]
dict for {name inst} $owners {
  dict set still $name [lindex [sta::instance_power $inst $scene] 0]
}
foreach pin $clock_pins {
  lassign [annotated $pin] density duty
  sta::set_power_pin_activity $pin [expr {2.0 * $density}] $duty
}
set pin_power [dict create]
dict for {name inst} $owners {
  dict set pin_power $name [expr {[lindex [sta::instance_power $inst $scene] 0] - [dict get $still $name]}]
}
foreach pin [concat $clock_pins $held] {
  sta::set_power_pin_activity $pin {*}[annotated $pin]
}
dict for {name inst} $owners {
  if {[sta::instance_power $inst $scene] ne [dict get $power $name]} {
    fail "the annotation of $name was not restored"
  }
}
set clock_pin_set [dict create]
foreach pin $clock_pins {
  dict set clock_pin_set [plain [get_full_name $pin]] 1
}

# clock network
# The clocks are defined only now, after every power figure is taken,
# because OpenSTA then puts a clock's own rate in place of the annotation
# on some of its pins (the clock ports among them).
source $clocks_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set clock_cells [dict create]
set clock_outputs [dict create]
set roots {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  set domains [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {[llength $domains] == 0} continue
  set name [plain [get_full_name [$pin instance]]]
  if {[dict exists $kinds $name]} {
    if {[string match PAD* [dict get $kinds $name]]} {
      lappend roots [list $name [plain [get_full_name $pin]] $domains]
    }
    continue
  }
  dict set clock_cells $name $domains
  dict set clock_outputs $name $pin
}
if {[dict size $clock_cells] == 0 || [llength $roots] == 0} {
  fail "cannot run, no clock network under $clocks_sdc"
}

# OpenSTA's own clock group takes a cell only if all of its outputs carry a
# clock, sign-off's takes it if any does.
set mixed 0
dict for {name pin} $clock_outputs {
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[llength [get_property $output clocks]] == 0} {
      incr mixed
      break
    }
  }
}

# branches
# A clock gate opens the branch its hierarchy names, and every tree cell and
# clock pin below it belongs to the nearest gate above. The matched filter's
# multiplier gates come before the rest of the demodulator.
set branches {
  decoder {u_core.u_gate_acs.* u_core.u_gate_tb.* u_core.u_decoder.*}
  framer {u_core.u_gate_frm.* u_core.u_framer.*}
  queues {u_core.u_gate_queue.*}
  {filter multipliers} {u_core.u_demod.u_mf_decim.u_gate_first.* u_core.u_demod.u_mf_decim.u_gate_group.*}
  demodulator {u_core.u_demod.*}
  {register file} {u_core.u_regfile.*}
  {front-end FIFO} {u_core.u_fe_fifo.*}
  {receiver control} {u_core.u_rx_ctrl.*}
  {memory BIST} {u_core.u_mbist.*}
}
proc branch_of_gate {name} {
  foreach {branch patterns} $::branches {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $branch
      }
    }
  }
  fail "clock gate $name lies in no branch"
}

# walk from the clock pads
# A cell is entered only for a clock that leaves it, so that the test clock
# input of a clock mux does not take the mux into the clk tree.
set label [dict create]
set loads [dict create]
set other_loads {}
set queue {}
foreach entry $roots {
  lassign $entry pad pin domains
  set root_net [[[$block findInst $pad] findITerm [file tail $pin]] getNet]
  foreach domain $domains {
    lappend queue [list $root_net "ungated $domain" $domain]
  }
}
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net branch domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[dict exists $clock_cells $name]} {
      if {$domain ni [dict get $clock_cells $name] || [dict exists $label $name]} continue
      set below $branch
      if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set below [branch_of_gate $name]
        dict set label $name [list $below gates]
      } else {
        dict set label $name [list $branch tree]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $below $domain]
        }
      }
    } elseif {[dict exists $clock_pin_set $pin]} {
      if {[dict exists $loads $pin]} continue
      set kind [expr {[dict exists $kinds $name] ? "macros" : "registers"}]
      dict set loads $pin [list $branch $kind $name]
    } else {
      lappend other_loads $pin
    }
  }
}
set missed {}
foreach name [dict keys $clock_cells] {
  if {![dict exists $label $name]} {
    lappend missed $name
  }
}
if {[llength $missed] > 0} {
  fail "[llength $missed] clock cells not reached from a clock pad, such as [lindex $missed 0]"
}
set unclocked [expr {[dict size $clock_pin_set] - [dict size $loads]}]

# annotation of the clock network
set bare {}
dict for {name pin} $clock_outputs {
  foreach cell_pin [get_pins -quiet -of_objects [$pin instance]] {
    if {[dict exists $unannotated [plain [get_full_name $cell_pin]]]} {
      lappend bare [plain [get_full_name $cell_pin]]
    }
  }
}
foreach pin [dict keys $loads] {
  if {[dict exists $unannotated $pin]} {
    lappend bare $pin
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] clock pins without workload activity, such as [lindex $bare 0]"
}

# sums by branch
set order [dict keys $branches]
foreach clock [all_clocks] {
  lappend order "ungated [get_full_name $clock]"
}
set empty {gates 0 tree 0 registers 0 macros 0 gates_w 0.0 tree_w 0.0 nets_w 0.0 wire_w 0.0 registers_w 0.0 macros_w 0.0}
set rows [dict create]
set masters [dict create]
dict for {name entry} $label {
  lassign $entry branch kind
  lassign [dict get $power $name] internal switching leakage
  set master [get_property [[dict get $clock_outputs $name] instance] ref_name]
  set sums [expr {[dict exists $masters $master] ? [dict get $masters $master] : {0 0.0 0.0}}]
  dict set masters $master [list [expr {[lindex $sums 0] + 1}] [expr {[lindex $sums 1] + $internal + $leakage}] \
                              [expr {[lindex $sums 2] + $switching}]]
  set row [expr {[dict exists $rows $branch] ? [dict get $rows $branch] : $empty}]
  dict incr row $kind
  dict set row ${kind}_w [expr {[dict get $row ${kind}_w] + $internal + $leakage}]
  dict set row nets_w [expr {[dict get $row nets_w] + $switching}]

  # The switching power of a net is shared between its wire and its pins
  # in proportion to their capacitance.
  set net [[dict get $clock_outputs $name] net]
  if {$switching > 0} {
    set wire_cap [$net wire_capacitance $scene max]
    if {$wire_cap <= 0} {
      fail "clock net [get_full_name $net] has no wire capacitance in $spef"
    }
    dict set row wire_w [expr {[dict get $row wire_w] + $switching * $wire_cap / [$net capacitance $scene max]}]
  }
  dict set rows $branch $row
}

# Both clock pins of a macro belong to one instance, whose clock pin power
# is counted once, at the branch of A_CLK.
set counted [dict create]
dict for {pin entry} $loads {
  lassign $entry branch kind inst
  set row [expr {[dict exists $rows $branch] ? [dict get $rows $branch] : $empty}]
  dict incr row $kind
  if {![dict exists $counted $inst] && ($kind eq "registers" || [file tail $pin] eq "A_CLK")} {
    dict set counted $inst 1
    dict set row ${kind}_w [expr {[dict get $row ${kind}_w] + [dict get $pin_power $inst]}]
  }
  dict set rows $branch $row
}

# table
set columns {branch gates tree_cells register_pins macro_pins tree_mw gates_mw nets_mw group_mw share_pct nets_wire_mw register_pins_mw macro_pins_mw}
set group 0.0
dict for {branch row} $rows {
  set group [expr {$group + [dict get $row gates_w] + [dict get $row tree_w] + [dict get $row nets_w]}]
}
set lines {}
set totals $empty
foreach branch [concat $order total] {
  if {$branch eq "total"} {
    set row $totals
  } elseif {[dict exists $rows $branch]} {
    set row [dict get $rows $branch]
    dict for {key value} $row {
      dict set totals $key [expr {[dict get $totals $key] + $value}]
    }
  } else {
    continue
  }
  set in_group [expr {[dict get $row gates_w] + [dict get $row tree_w] + [dict get $row nets_w]}]
  lappend lines [list $branch [dict get $row gates] [dict get $row tree] [dict get $row registers] [dict get $row macros] \
                   [mw [dict get $row tree_w]] [mw [dict get $row gates_w]] [mw [dict get $row nets_w]] [mw $in_group] \
                   [format %.1f [expr {100.0 * $in_group / $group}]] [mw [dict get $row wire_w]] \
                   [mw [dict get $row registers_w]] [mw [dict get $row macros_w]]]
}
set line_format "%-20s %5s %6s %9s %6s %8s %8s %8s %8s %6s %8s %8s %8s"
puts [format $line_format {*}$columns]
foreach fields $lines {
  puts [format $line_format {*}$fields]
}
puts "clock group by cell:"
foreach {master sums} [lsort -stride 2 -index {1 1} -real -decreasing $masters] {
  lassign $sums count cell_w net_w
  puts [format "  %-22s %5d cells, %6s mW in the cells, %6s mW in their nets" $master $count [mw $cell_w] [mw $net_w]]
}
puts "other loads on clock nets: [join [lsort $other_loads] {, }]"
puts "register and macro clock pins off the clock network: $unclocked"
puts "clock cells with an output off the clock network: $mixed"

# check against sign-off's clock group
set clock_mw [dict get $figures clock_power_mw]
set pins_mw [mw [expr {[dict get $totals registers_w] + [dict get $totals macros_w]}]]
set summary [format "clock group %.4f mW over %d cells, sign-off's clock_power_mw %.4f (%+.4f mW),\
  clock pins of %d registers and macros %s mW outside it" [expr {$group * 1e3}] [dict size $label] $clock_mw \
  [expr {$group * 1e3 - $clock_mw}] [dict size $counted] $pins_mw]
if {abs($group * 1e3 - $clock_mw) > 0.005 * $clock_mw} {
  fail $summary
}
file mkdir [file dirname $table]
set out [open $table w]
puts $out "# Generated by scripts/clock_power.tcl from $signoff"
puts $out [join $columns \t]
foreach fields $lines {
  puts $out [join $fields \t]
}
close $out
puts "table: $table"
puts "CLOCK POWER PASS: $summary"
