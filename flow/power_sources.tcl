# Feed points for sign-off's drop analysis, printed as [power] lines
# One point at the middle of each core supply pad's strap (flow/pad_straps.tcl).
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set strap [ord::microns_to_dbu 60.0]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set width [expr {[$wire xMax] - [$wire xMin]}]
      set height [expr {[$wire yMax] - [$wire yMin]}]
      if {($width != $strap && $height != $strap) || max($width, $height) > 2 * $strap} continue
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      lappend points [format {["%s", %.2f, %.2f]} [[$wire getTechLayer] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  if {[llength $points] != 6} {
    utl::error FLW 30 "$net has [llength $points] pad straps, not 6"
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
