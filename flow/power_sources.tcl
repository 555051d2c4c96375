# Feed points for sign-off's drop analysis, printed as [power] lines
# Two points on each core supply pad's strap (flow/pad_straps.tcl), one at
# the middle of each half that flow/grid_trim.tcl leaves either side of the
# strap's 5 um slit.
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set strap [ord::microns_to_dbu 60.0]
set offset [ord::microns_to_dbu 15.0]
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
      set to_side [expr {min($x - [$die xMin], [$die xMax] - $x)}]
      set to_end [expr {min($y - [$die yMin], [$die yMax] - $y)}]
      foreach sign {-1 1} {
        if {$to_end < $to_side} {
          set point [list [expr {$x + $sign * $offset}] $y]
        } else {
          set point [list $x [expr {$y + $sign * $offset}]]
        }
        lappend points [format {["%s", %.2f, %.2f]} [[$wire getTechLayer] getName] \
          [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
      }
    }
  }
  if {[llength $points] != 12} {
    utl::error FLW 30 "$net has [expr {[llength $points] / 2}] pad straps, not 6"
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
