# Pad ring of the final database, for scripts/pinout.py
#
# Prints one tab-separated line a fact, in um from the die origin:
#   die    x0 y0 x1 y1
#   pad    instance master type x0 y0 x1 y1 supply-pin:net...
#   bond   instance x0 y0 x1 y1 net
#   port   name direction net
#   chain  input-port output-port flops latches
# A scan chain is traced back from each output pad whose driver is a
# multiplexer selected by the test_mode pad: its other input is the chain's
# last flop, and the chain is followed over the flops' scan inputs (SCD),
# lockup latches and buffers to the pad that feeds it.
#
# Environment: VIEWS_ODB (final database).

if {![info exists ::env(VIEWS_ODB)]} {
  puts "Error: VIEWS_ODB is not set"
  exit 1
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

proc um {value} { format %.3f [ord::dbu_to_microns $value] }
proc box {object} {
  set bbox [$object getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
proc emit {args} { puts [join [concat FACT $args] \t] }

set die [$block getDieArea]
emit die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match PAD_* $type] && $type ne "PAD_SPACER"} {
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        set net [$iterm getNet]
        lappend supplies "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "-" : [$net getName]}]"
      }
    }
    emit pad [$inst getName] [$master getName] $type {*}[box $inst] [join $supplies " "]
  } elseif {$type eq "COVER"} {
    set net [[lindex [$inst getITerms] 0] getNet]
    emit bond [$inst getName] {*}[box $inst] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
}

foreach bterm [$block getBTerms] {
  emit port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the port of the input pad whose p2c net reaches this net over buffers
proc pad_port {net} {
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} { return "" }
    set inst [$source getInst]
    if {[[$inst getMaster] getType] eq "PAD_INPUT"} {
      return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

set test_mode_port [$block findBTerm test_mode]
if {$test_mode_port eq "NULL"} {
  puts "Error: no test_mode port"
  exit 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "PAD_OUTPUT"} continue
  set output [[[$inst findITerm pad] getNet] getName]
  set net [[$inst findITerm c2p] getNet]
  # over buffers to the first cell with more than one input
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    set select [$cell findITerm S]
    if {$select ne "NULL"} break
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  if {$source eq "NULL" || [$cell findITerm S] eq "NULL"} continue
  if {[pad_port [[$cell findITerm S] getNet]] ne "test_mode"} continue
  set net [[$cell findITerm A1] getNet]
  set flops 0
  set latches 0
  set input ""
  while 1 {
    set source [driver $net]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    set type [[$cell getMaster] getType]
    if {$type eq "PAD_INPUT"} {
      set input [[lindex [[[$cell findITerm pad] getNet] getBTerms] 0] getName]
      break
    }
    if {[set next [$cell findITerm SCD]] ne "NULL"} {
      incr flops
    } elseif {[set next [$cell findITerm GATE_N]] ne "NULL" || [set next [$cell findITerm GATE]] ne "NULL"} {
      incr latches
      set next [$cell findITerm D]
    } else {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  if {$input eq ""} {
    puts "Error: the scan chain to $output does not end at an input pad"
    exit 1
  }
  emit chain $input $output $flops $latches
}
puts "SCRIPT FINISHED"
