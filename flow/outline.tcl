# ============================================================================
# outline.tcl : partition outline from the netlist area
# ============================================================================

# The height is fixed by the macro row and the width follows from the
# utilization target. Cell area counts the scan flip-flops that replace the
# plain ones after the floorplan, the tap cells that follow the rows, and
# the growth from the netlist to the routed layout (buffers, sizing, the
# clock tree and hold repair), so that the routed partition lands at the
# target.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height $::env(OUTLINE_HEIGHT)
set target $::env(OUTLINE_UTILIZATION)
set margin $::env(CORE_MARGIN_UM)
set growth $::env(OUTLINE_CELL_GROWTH)

# Cell and macro area
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx[123]_} [$master getName]]} {
    set scan_extra [expr {$scan_extra + 0.27 * 0.27}]
  }
}

# Tap cells, one per 25 um of each row and one at each end
set row_height  0.27
set site_width  0.054
set core_height [expr {$height - 2 * $margin}]
set rows        [expr {int($core_height / $row_height)}]
set tap_area    [expr {0.108 * $row_height}]

set grown      [expr {$growth * ($cell_area + $scan_extra)}]
set core_width [expr {($grown + $macro_area) / ($target * $core_height)}]
set tap_extra  [expr {$rows * ($core_width / 25.0 + 2) * $tap_area}]
set core_width [expr {($grown + $tap_extra + $macro_area) / ($target * $core_height)}]

# Snap to the site grid
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set width      [expr {$core_width + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline: cells %.1f um2, scan %.1f um2, growth x %.2f, taps %.1f um2, macros %.1f um2" \
        $cell_area $scan_extra $growth $tap_extra $macro_area]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
