# ============================================================================
# pins.tcl : stage bank pin placement by interface
# ============================================================================

# Lookups enter on the west edge, everything else faces the top's vertical
# channel on the east edge, with the clock pin at its middle.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# Clock at the middle of the east edge
place_pin -pin_name clk -layer M4 -location [list $width [expr {$height / 2}]] -force_to_die_boundary

# Lookup port, west, spread evenly over the height
# Their wires cross the data macros on M6 to the port registers. Left to the
# pin placer, they gathered at the corners and crowded the rows there.
set lookup_pins [lsort -dictionary [port_names lk_*]]
set pin_pitch   [expr {($height - 2.0) / [llength $lookup_pins]}]
set y           [expr {1.0 + $pin_pitch / 2}]
foreach name $lookup_pins {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

# East interfaces, south to north, each in a band sized by its pin count
set east_groups {
  rsp_*
  wb_*
  cfg_*
  {rst_n scan_* test_mode}
  dreq_*
  dupd_*
  dch_*
}
set counts {}
foreach group $east_groups {
  lappend counts [llength [port_names $group]]
}
set total [tcl::mathop::+ {*}$counts]

set edge_low  1.0
set edge_high [expr {$height - 1.0}]
set position  $edge_low
foreach group $east_groups count $counts {
  set span [expr {($edge_high - $edge_low) * $count / double($total)}]
  set band [format "right:%.2f-%.2f" $position [expr {$position + $span}]]
  set_io_pin_constraint -region $band -pin_names [port_names $group]
  set position [expr {$position + $span}]
}

place_pins -hor_layers M4 -ver_layers M5
