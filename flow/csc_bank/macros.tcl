# ============================================================================
# macros.tcl : stage bank macro placement
# ============================================================================

# The data macros fill 84 of the 89.6 um of height, so every net that passes
# one runs on M6 over it, and the logic must not lie on both sides of them.
# They stand upright in a column along the west edge with their pins east,
# and the tag macro and the lookup port registers start the logic east of
# them. Only the lookup pins and the macros' own nets then cross the
# column, about 930 nets at the last macro against 1,154 tracks. With the
# pairs back to back in the middle of the logic, 1,669 nets crossed.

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
# A back-to-back channel is twice the halo, so that it holds no rows and
# keeps its tracks for the outer macro's pins.
set halo         2.0
set site_width   0.054
set row_height   0.27
set back_channel [expr {floor(2 * $halo / $site_width) * $site_width}]

lassign [macro_size [lindex $data_macros 0]] data_width data_height
lassign [macro_size [lindex $tag_macros 0]]  tag_width  tag_height

# Data macros from the west edge, pins east
# A strip of rows along the edge holds the lookup pins' input buffers, so
# that a buffer and not the outside driver takes the wire over the macros.
# Global placement keeps out of it, and the buffers, which are made at the
# pins after it, are legalized into it.
set data_y    [snap [expr {($core_ly + $core_uy - $data_height) / 2}] $row_height]
set pin_strip 6.0
set strip     [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
                 [expr {round(($core_lx + $pin_strip) * $dbu)}] [$core yMax]]
$strip setSoft
set x         [expr {$core_lx + $pin_strip + $halo}]
foreach inst $data_macros {
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $data_y] -orientation MY
  set x [expr {$x + $data_width + $back_channel}]
}
set logic_x [snap [expr {$x - $back_channel + $halo}] $site_width]

# Lookup port registers
# The pins' wires cross the data macros either way, so the fence moves
# from the west edge to the west side of the logic. Left at the edge, the
# one gate in front of each register was placed in the logic, and both the
# pin's wire and the gate's output crossed the macros. The band is half
# again as wide, since every net of the data macros comes down from M6
# beside it.
set region  [$block findRegion west_port_registers]
set group   [$block findGroup west_port_registers]
set box     [lindex [$region getBoundaries] 0]
set width   [expr {round(1.5 * ([$box xMax] - [$box xMin]) / 54.0) * 54}]
set box_y   [list [$box yMin] [$box yMax]]
set members [$group getInsts]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

set west_x [expr {round($logic_x * $dbu)}]
set region [odb::dbRegion_create $block west_port_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $west_x [lindex $box_y 0] [expr {$west_x + $width}] [lindex $box_y 1]
set group [odb::dbGroup_create $region west_port_registers]
foreach inst $members {
  $group addInst $inst
}

# South port registers, east of the moved lookup band
set region  [$block findRegion south_port_registers]
if {$region eq "NULL"} {
  error "macros: no south port register band"
}
set group   [$block findGroup south_port_registers]
set box     [lindex [$region getBoundaries] 0]
set south   [list [expr {$west_x + $width}] [$box yMin] [$box xMax] [$box yMax]]
set members [$group getInsts]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
set region [odb::dbRegion_create $block south_port_registers]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$south
set group [odb::dbGroup_create $region south_port_registers]
foreach inst $members {
  $group addInst $inst
}

# Tag macro at mid-height east of the lookup port registers, pins east
# A logic channel between them keeps a way east for the registers behind
# the macro, which otherwise crowded the rows above and below it.
set tag_channel 12.0
set tag_x [snap [expr {($west_x + $width) / double($dbu) + $tag_channel}] $site_width]
set tag_y [snap [expr {($core_ly + $core_uy - $tag_height) / 2}] $row_height]
place_macro -macro_name [[lindex $tag_macros 0] getName] -location [list $tag_x $tag_y] -orientation MY

# Every net of the data macros and the lookup pins comes down from M6 at the
# east side of the port registers, so global placement leaves the rows
# there empty.
set mouth [odb::dbBlockage_create $block [expr {$west_x + $width}] [$core yMin] \
             [expr {round(($tag_x - $halo) * $dbu)}] [$core yMax]]
$mouth setSoft

foreach inst [concat $tag_macros $data_macros] {
  $inst setPlacementStatus FIRM
}
