# ============================================================================
# macros.tcl : stage bank macro placement
# ============================================================================

# The tag macro stands at the west side next to the lookup pins, pins east.
# The four data macros stand upright in two mirrored pairs (MY then R0), so
# that each pair's pins face one shared logic channel. The pairs stand back
# to back across a plain channel, and the ECC and output logic takes the
# east side.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Macros by master, data macros in name order (way 0 to 3)
set tag_macros  {}
set data_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64  { lappend tag_macros  $inst }
    fakeram_256x128 { lappend data_macros $inst }
  }
}
if {[llength $tag_macros] != 1 || [llength $data_macros] != 4} {
  error "expected one tag and four data macros, found [llength $tag_macros] and [llength $data_macros]"
}

# Channels
set halo           2.0
set pin_channel    12.0
set plain_channel  4.0
set site_width     0.054
set row_height     0.27

lassign [macro_size [lindex $data_macros 0]] data_width data_height
lassign [macro_size [lindex $tag_macros 0]]  tag_width  tag_height

# The port register fences along the edges stay clear of the macros
set west_limit $core_lx
set east_limit $core_ux
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  switch [$region getName] {
    west_port_registers { set west_limit [expr {[$box xMax] / double($dbu)}] }
    east_port_registers { set east_limit [expr {[$box xMin] / double($dbu)}] }
  }
}

# Tag macro, west, at mid-height
set tag_x [snap [expr {$west_limit + $halo}] $site_width]
set tag_y [snap [expr {($core_ly + $core_uy - $tag_height) / 2}] $row_height]
place_macro -macro_name [[lindex $tag_macros 0] getName] -location [list $tag_x $tag_y] -orientation MY

# Data pairs: the logic left over is shared evenly between the lookup side
# (west of the pairs) and the ECC and output side (east of them)
set pairs_width [expr {4 * $data_width + 2 * $pin_channel + $plain_channel}]
set free_width  [expr {$east_limit - ($tag_x + $tag_width) - $pairs_width}]
set data_x      [expr {$tag_x + $tag_width + $free_width / 2}]
set data_y      [snap [expr {($core_ly + $core_uy - $data_height) / 2}] $row_height]

# Each macro follows the one before across a channel no wider than given
set gaps         [list 0 $pin_channel $plain_channel $pin_channel]
set orientations {MY R0 MY R0}
set x            $data_x
foreach inst $data_macros gap $gaps orientation $orientations {
  set x [snap_down [expr {$x + $gap}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $data_y] -orientation $orientation
  set x [expr {$x + $data_width}]
}

foreach inst [concat $tag_macros $data_macros] {
  $inst setPlacementStatus FIRM
}
