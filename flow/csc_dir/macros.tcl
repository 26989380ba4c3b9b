# ============================================================================
# macros.tcl : directory macro placement
# ============================================================================

# The directory stands in the top's middle band, 88 um high, with its pins
# on the north and south edges. The two macros (ways 0 to 3 and 4 to 7)
# stand upright at the west and east ends, pins facing the logic between
# them, so that no pin net crosses a macro.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Macros in name order, the first to the west
set macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 2} {
  error "expected two directory macros, found [llength $macros]"
}

set halo       2.0
set site_width 0.054
set row_height 0.27

set core_lx [expr {[$core xMin] / double($dbu)}]
set master  [[lindex $macros 0] getMaster]
set width   [expr {[$master getWidth]  / double($dbu)}]
set height  [expr {[$master getHeight] / double($dbu)}]

# The macro's pins lie on its west edge at R0, so the west macro is mirrored
set y      [snap_down [expr {($core_ly + $core_uy - $height) / 2}] $row_height]
set west_x [snap_down [expr {$core_lx + $halo}] $site_width]
set east_x [snap_down [expr {$core_ux - $halo - $width}] $site_width]
place_macro -macro_name [[lindex $macros 0] getName] -location [list $west_x $y] -orientation MY
place_macro -macro_name [[lindex $macros 1] getName] -location [list $east_x $y] -orientation R0

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Port register bands between the macros
# The bands were drawn across the core before the macros stood at its ends,
# so each is cut to the logic between the macros' halos and deepened to keep
# its half density.
set logic_low  [expr {round(($west_x + $width + $halo) * $dbu)}]
set logic_high [expr {round(($east_x - $halo) * $dbu)}]
foreach edge {north south} {
  set region [$block findRegion ${edge}_port_registers]
  if {$region eq "NULL"} {
    continue
  }
  set group   [$block findGroup ${edge}_port_registers]
  set box     [lindex [$region getBoundaries] 0]
  set members [$group getInsts]
  set depth   [expr {([$box yMax] - [$box yMin]) * double([$box xMax] - [$box xMin]) / ($logic_high - $logic_low)}]
  set depth   [expr {int(ceil($depth / 270.0)) * 270}]
  if {$edge eq "north"} {
    set fence [list $logic_low [expr {[$box yMax] - $depth}] $logic_high [$box yMax]]
  } else {
    set fence [list $logic_low [$box yMin] $logic_high [expr {[$box yMin] + $depth}]]
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block ${edge}_port_registers]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$fence
  set group [odb::dbGroup_create $region ${edge}_port_registers]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Fence: %s band cut to the logic, %.2f um deep" $edge [expr {$depth / double($dbu)}]]
}
