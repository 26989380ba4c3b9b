# ============================================================================
# fences.tcl : top port-register strip along the east edge
# ============================================================================

# The response registers drive the east pins with 490 ps left after the
# outside budget, so they are fenced into the strip between the directory
# and the east edge, south of the memory link pins.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set east_strip 13.0
set strip_x    [expr {[$core xMax] - round($east_strip * $dbu)}]
set strip_top  [[[$block findInst u_dir] getBBox] yMax]

set region [odb::dbRegion_create $block response_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $strip_x [$core yMin] [$core xMax] $strip_top

set group [odb::dbGroup_create $region response_registers]
set fenced 0
foreach inst [$block getInsts] {
  if {[string match u_response.* [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "Fence: $fenced response cells in the east strip"
