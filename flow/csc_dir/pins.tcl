# ============================================================================
# pins.tcl : directory pin placement by interface
# ============================================================================

# Every pin faces the top's vertical channel on the west edge, with the clock
# pin at its middle. The bank traffic sits at mid-height, the staging and
# memory ports towards the spine north, which holds the staging buffer.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# Clock at the middle of the west edge
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$height / 2}]] -force_to_die_boundary

# West interfaces, south to north, each in a band sized by its pin count
set west_groups {
  {rst_n scan_* test_mode}
  cfg_*
  dreq_*
  dupd_*
  dch_*
  {stg_* mreq_* fbeat_*}
}
set counts {}
foreach group $west_groups {
  lappend counts [llength [port_names $group]]
}
set total [tcl::mathop::+ {*}$counts]

set edge_low  1.0
set edge_high [expr {$height - 1.0}]
set position  $edge_low
foreach group $west_groups count $counts {
  set span [expr {($edge_high - $edge_low) * $count / double($total)}]
  set band [format "left:%.2f-%.2f" $position [expr {$position + $span}]]
  set_io_pin_constraint -region $band -pin_names [port_names $group]
  set position [expr {$position + $span}]
}

place_pins -hor_layers M4 -ver_layers M5
