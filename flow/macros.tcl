# Macro placement from the data flow
#
# The survivor banks stack in the south-west corner below the ACS units, and
# the buffers and queues form a column near the east edge between the framer
# and the byte-port pads. Every macro has its pins on one long edge, so the
# macros go in pairs that face each other across a channel, where their
# read-data registers sit, and two pairs meet back to back.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# macros by the wrapper that holds them
set ::macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]
      && [regexp {u_(surv[0-3]|fbuf[01]|vcq[0-3])\.} [$inst getName] -> name]} {
    dict set ::macros $name $inst
  }
}
if {[dict size $::macros] != 10} {
  utl::error FLW 20 "found [dict size $::macros] of the ten SRAM macros: [dict keys $::macros]"
}

# Pairs from the bottom up, each macro's lower edge on a row boundary. MX
# puts the pins on the top edge, so the lower macro of a pair faces up and
# the upper one (R0) faces down. Returns the channels between the pin edges
# and the gaps between the backs.
proc stack {names x bottom core_bottom facing backs} {
  set channels {}
  set gaps {}
  set previous_top ""
  set y $bottom
  foreach {lower upper} $names {
    foreach name [list $lower $upper] orient {MX R0} {
      set inst [dict get $::macros $name]
      set y [expr {$core_bottom + ceil(($y - $core_bottom) / 3.78 - 1e-6) * 3.78}]
      if {$orient eq "MX" && $previous_top ne ""} {
        lappend gaps $previous_top $y
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      $inst setPlacementStatus FIRM
      set top [expr {$y + [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
      if {$orient eq "MX"} {
        lappend channels $top
        set y [expr {$top + $facing}]
      } else {
        lappend channels $y
        set previous_top $top
        set y [expr {$top + $backs}]
      }
    }
  }
  return [list $channels $gaps]
}

# Survivor banks in the south-west corner, on the core's bottom edge and
# 20 um in from its west edge. Rows remain west of the banks, so the Metal1
# rails there reach the core ring without running into a macro, where the
# grid leaves them in unconnected pieces.
set facing 80.0
set backs 40.0
set surv_width [ord::dbu_to_microns [[[dict get $::macros surv0] getMaster] getWidth]]
set surv_x [expr {ceil(($core_left + 20.0) / 0.48 - 1e-6) * 0.48}]
lassign [stack {surv0 surv1 surv2 surv3} $surv_x $core_bottom $core_bottom $facing $backs] \
  surv_channels surv_gaps

# Buffers and queues, centred on the east side. A 50 um strip stays free
# east of them for the byte-port logic and the routes from the east pads.
set ram_master [[dict get $::macros fbuf0] getMaster]
set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set column_height [expr {6 * $ram_height + 3 * $facing + 2 * $backs}]
set ram_x [expr {floor(($core_right - 50.0 - $ram_width) / 0.48) * 0.48}]
set ram_bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
lassign [stack {fbuf0 fbuf1 vcq0 vcq1 vcq2 vcq3} $ram_x $ram_bottom $core_bottom $facing $backs] \
  ram_channels ram_gaps

# The gaps between the backs hold no cells, as nothing there connects. The
# pin channels stay open for the read-data registers, which the macro pins
# pull in.
foreach {x width gaps} [list $surv_x $surv_width $surv_gaps $ram_x $ram_width $ram_gaps] {
  foreach {bottom top} $gaps {
    set to_dbu ord::microns_to_dbu
    odb::dbBlockage_create $block [$to_dbu $x] [$to_dbu $bottom] [$to_dbu [expr {$x + $width}]] [$to_dbu $top]
  }
}
