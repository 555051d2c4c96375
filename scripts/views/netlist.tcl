# Final netlist of the chip, without and with supply pins
#
# Cells without a function or a connection, the core fill (CORE_SPACER)
# and the pad ring's fillers and corners (PAD_SPACER), are left out of
# both. Antenna diodes, bond pads and supply pads stay. The decap cells are
# CORE_SPACER as well but hold transistors between VDD and VSS, so the
# netlist with supply pins keeps them for LVS.
#
# Environment: VIEWS_ODB (final database), VIEWS_OUT (folder).

foreach name {VIEWS_ODB VIEWS_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

read_db $::env(VIEWS_ODB)
set spacers {}
set decaps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_decap_* [$master getName]]} {
      lappend decaps [$master getName]
    } elseif {[$master getType] in {CORE_SPACER PAD_SPACER}} {
      lappend spacers [$master getName]
    }
  }
}
puts "left out: [lsort $spacers]"
puts "left out without supply pins: [lsort $decaps]"
write_verilog -remove_cells [concat $spacers $decaps] $::env(VIEWS_OUT)/muriqui_crx.v
write_verilog -include_pwr_gnd -remove_cells $spacers $::env(VIEWS_OUT)/muriqui_crx.pg.v
puts "SCRIPT FINISHED"
