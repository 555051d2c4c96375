# Die and core
# The outline was frozen with the RTL (commit 2e42422): a square die of
# 2,306 um, the size that the 52% rule below gave for the scan-inserted
# netlist of that commit, and the die-area goal of the limits. The rule is
# still computed from the netlist in hand and printed beside the frozen
# outline, so that a later netlist that outgrows the outline shows here and
# in the floorplan check, but it no longer moves the die.
set frozen_die 2306

# ABC buffers go first, so that the area is that of the cells that will be placed
remove_buffers

# cells, scan growth and macros
set block [ord::get_db_block]
set scan_twin [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {[$scan_twin getWidth] * [$scan_twin getHeight] * 1e-6}]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] * 1e-6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbpq_* [$master getName]]} {
      incr flops
      set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
    # the floorplan step later gives every load of a tie cell its own
    if {[string match sg13g2_tie* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
          set cell_area [expr {$cell_area + ($loads - 1) * $area}]
        }
      }
    }
  }
}

# 52% rule
set utilization 0.52
set core_needed [expr {sqrt(($cell_area + $scan_growth + $macro_area) / $utilization)}]

# Pad ring: 20 pads of 80 um a side with at least a 1 um filler on both
# sides of each, 180 um corners, and 140 um for the bond pads and the seal ring.
set ring_depth [expr {140.0 + 180.0}]
set ring_die [expr {2 * $ring_depth + 20 * 80.0 + 21 * 1.0}]

# The core ring and the pad connections take 40 um inside the pads.
set core_margin [expr {$ring_depth + 40.0}]
set rule_die [expr {$core_needed + 2 * $core_margin}]

# Core on the site and row grid from the die origin, so that cell pins fall
# on the routing tracks. The die grows in even microns, which keep the pads
# on their 1 um sites and the clk pad centred, until the rule is met.
# The frozen outline is such a size.
set site_width 0.48
set row_height 3.78
set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set rule_grid_die [expr {2 * int(ceil(max($ring_die, $rule_die) / 2.0))}]
while 1 {
  set core_width [expr {floor(($rule_grid_die - 2 * $core_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($rule_grid_die - 2 * $core_y) / $row_height) * $row_height}]
  if {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height) <= $utilization} break
  incr rule_grid_die 2
}
set die $frozen_die
set core_width [expr {floor(($die - 2 * $core_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die - 2 * $core_y) / $row_height) * $row_height}]
set used [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]

set ::env(DIE_AREA) "0 0 $die $die"
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

puts [format "floorplan: %.0f um2 of cells, %d flops adding %.0f um2 of scan, %.0f um2 of macros" \
  $cell_area $flops $scan_growth $macro_area]
puts [format "floorplan: core side %.1f um at %.0f%%, die %.1f um from the rule and %.1f um from the pad ring" \
  $core_needed [expr {$utilization * 100}] $rule_die $ring_die]
puts [format "floorplan: the rule's die on the grid %d um; frozen die %d um, core %s, utilization %.1f%% against %.0f%%" \
  $rule_grid_die $die $::env(CORE_AREA) [expr {100.0 * $used}] [expr {$utilization * 100}]]
