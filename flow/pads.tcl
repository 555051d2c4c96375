# Pad ring: 20 pads a side, sides and order from the pin table

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Rows 140 um in from the die edge leave room for the bond pads and the seal ring.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset 140

# Signal pads by side, south to north on the west and east sides, west to
# east on the north and south sides. Supply pads take slots 3, 6, 10, 13
# and 16 of each side: core, I/O, core, I/O, core.
set ::pad_order {
  IO_WEST  {adc_i_0 adc_i_1 adc_i_2 adc_i_3 adc_i_4 adc_i_5 adc_i_6 adc_i_7 adc_i_8 adc_i_9
            adc_i_10 adc_i_11 adc_clk agc_4 agc_3}
  IO_NORTH {agc_2 agc_1 agc_0 adc_q_11 adc_q_10 adc_q_9 adc_q_8 adc_q_7 adc_q_6 adc_q_5
            adc_q_4 adc_q_3 adc_q_2 adc_q_1 adc_q_0}
  IO_EAST  {bp_ready bp_valid bp_sof bp_eof bp_chan_0 bp_chan_1 bp_data_0 bp_data_1 bp_data_2
            bp_data_3 bp_strobe bp_data_4 bp_data_5 bp_data_6 bp_data_7}
  IO_SOUTH {spi_miso spi_mosi spi_cs_n spi_sclk rst_n test_mode scan_en clk bist_en
            stat_lock stat_sync stat_irq stat_ovf stat_bist_done stat_bist_fail}
}
set sides {IO_WEST west IO_NORTH north IO_EAST east IO_SOUTH south}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_size [expr {[ord::dbu_to_microns [$die xMax]] - [ord::dbu_to_microns [$die xMin]]}]
set row_start [expr {140.0 + 180.0}]
set pitch [expr {($die_size - 2 * $row_start) / 20.0}]

foreach {row side} $sides {
  # supply pads of this side
  set vdd {}
  set vss {}
  set io {}
  foreach inst [$block getInsts] {
    if {![string match u_pad_${side}_* [$inst getName]]} continue
    switch [[$inst getMaster] getName] {
      sg13g2_IOPadVdd { lappend vdd $inst }
      sg13g2_IOPadVss { lappend vss $inst }
      sg13g2_IOPadIOVdd { lappend io $inst }
      sg13g2_IOPadIOVss { lappend io $inst }
    }
  }
  if {[llength $vdd] + [llength $vss] != 3 || [llength $io] != 2} {
    utl::error FLW 1 "side $side lacks its three core and two I/O supply pads"
  }

  # the core kind that comes twice takes both ends
  if {[llength $vdd] == 2} {
    set ends $vdd
    set middle $vss
  } else {
    set ends $vss
    set middle $vdd
  }
  set supply [dict create 3 [lindex $ends 0] 6 [lindex $io 0] 10 [lindex $middle 0] \
    13 [lindex $io 1] 16 [lindex $ends 1]]

  set signals [dict get $::pad_order $row]
  for {set slot 0} {$slot < 20} {incr slot} {
    if {[dict exists $supply $slot]} {
      set inst [dict get $supply $slot]
    } else {
      set signals [lassign $signals name]
      set inst [$block findInst u_pad_$name]
      if {$inst eq "NULL"} {
        utl::error FLW 2 "no pad instance u_pad_$name"
      }
    }
    # the location is the pad's lower edge along the row, on the 1 um sites
    set offset [expr {$row_start + round($slot * $pitch + ($pitch - 80.0) / 2)}]
    place_pad -row $row -location $offset [$inst getName]
  }
}

# every pad placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}
      && ![$inst isPlaced]} {
    utl::error FLW 3 "pad [$inst getName] has no slot"
  }
}

place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach {row side} $sides {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Bond pads sit outside each pad cell, over its pad pin.
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells

# The ports land on the bond pads' top layer, TopMetal2, which carries only
# the grid. They move to TopMetal1 of the same bond pad.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $shapes]} continue
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $moved $top_metal1 {*}$shape
    }
    $moved setPlacementStatus FIRM
  }
}

remove_io_rows
