# ============================================================================
# floorplan.tcl : directory pins and port register fences
# ============================================================================

# The fences follow the pins' edges, so both are placed in the floorplan step.

set here [file dirname [info script]]
source $here/pins.tcl
source $here/../port_fences.tcl

# ============================================================================
# West fence past the supply strap
# ============================================================================
# At half density the fence ended 0.6 um east of an M5 strap, whose via
# stacks take a third of the horizontal tracks in their column. Every net
# of the 2,042 fenced flip-flops crossed that column, and global routing
# overflowed there alone. The fence now ends halfway between two straps
# (5.4 um apart from 0.3 um inside the core, as the power grid places them),
# so the strap column lies inside it and carries the pin nets of the
# flip-flops west of it only.
set strap_pitch  5.4
set strap_offset 0.3
set region [$block findRegion west_port_registers]
set box    [lindex [$region getBoundaries] 0]
set core_x [expr {[$core xMin] / double($dbu)}]
set edge   [expr {[$box xMax] / double($dbu) - $core_x - $strap_offset}]
set edge   [expr {$core_x + $strap_offset + (floor($edge / $strap_pitch) + 0.5) * $strap_pitch}]
set edge   [expr {round($edge * $dbu / 54.0) * 54}]
odb::dbBox_create $region [$box xMax] [$box yMin] $edge [$box yMax]
puts [format "West fence widened to %.2f um" [expr {($edge - [$core xMin]) / double($dbu)}]]
