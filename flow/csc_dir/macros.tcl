# ============================================================================
# macros.tcl : directory macro placement
# ============================================================================

# The two directory macros (ways 0 to 3 and 4 to 7) stand upright and stacked
# on the east side, across a plain channel at mid-height, with their pins
# (west edge at R0) facing the logic between them and the west pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Macros in name order, the first to the south
set macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "expected two directory macros, found [llength $macros]"
}

set halo          2.0
set plain_channel 4.0
set site_width    0.054
set row_height    0.27

set master [[lindex $macros 0] getMaster]
set width  [expr {[$master getWidth]  / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set x        [snap_down [expr {$core_ux - $halo - $width}] $site_width]
set middle   [expr {($core_ly + $core_uy) / 2}]
set south_y  [snap_down [expr {$middle - $plain_channel / 2 - $height}] $row_height]
set north_y  [snap_down [expr {$south_y + $height + $plain_channel}] $row_height]

place_macro -macro_name [[lindex $macros 0] getName] -location [list $x $south_y] -orientation R0
place_macro -macro_name [[lindex $macros 1] getName] -location [list $x $north_y] -orientation R0

foreach inst $macros {
  $inst setPlacementStatus FIRM
}
