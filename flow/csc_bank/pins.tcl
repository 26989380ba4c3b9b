# ============================================================================
# pins.tcl : stage bank pin placement by interface
# ============================================================================

# Lookups enter on the west edge and responses leave on the east edge, each
# at the height of the die's own pins. Everything else faces the top's middle
# band on the south edge: the directory's interfaces over the directory, the
# fill data and write-backs east of them over the staging logic, and the
# clock between the two. Banks 2 and 3 are mirrored about the x axis, so
# their south edge faces the band too.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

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

# Responses, east, spread evenly over the height
set response_pins [lsort -dictionary [port_names rsp_*]]
set pin_pitch     [expr {($height - 2.0) / [llength $response_pins]}]
set y             [expr {1.0 + $pin_pitch / 2}]
foreach name $response_pins {
  place_pin -pin_name $name -layer M4 -location [list $width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

# South interfaces, west to east, each in a span sized by its pin count
# The data macros stand along the west edge and block the south edge there,
# so the span starts past their column and the lookup port registers beside
# it (macros.tcl: a 6 um pin strip, 2 um halos and back-to-back channels of
# twice the halo, and a band of about 10 um for the registers).
set data_macros 0
set data_width  0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    incr data_macros
    set data_width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  }
}
if {$data_macros != 4} {
  error "pins: expected four data macros, found $data_macros"
}
set logic_x [expr {6.0 + 2.0 + 4 * $data_width + 3 * 4.0 + 2.0 + 10.0}]
set south_groups {
  {rst_n scan_* test_mode cfg_*}
  dreq_*
  dupd_*
  {dch_valid dch_ready dch_type* dch_conn_id* dch_way*}
  clk
  dch_data*
  wb_*
}
set counts {}
foreach group $south_groups {
  lappend counts [llength [port_names $group]]
}
set total [tcl::mathop::+ {*}$counts]

set edge_low  $logic_x
set edge_high [expr {$width - 2.0}]
set position  $edge_low
foreach group $south_groups count $counts {
  set span [expr {($edge_high - $edge_low) * $count / double($total)}]
  if {$group eq "clk"} {
    place_pin -pin_name clk -layer M5 -location [list [expr {$position + $span / 2}] 0] -force_to_die_boundary
  } else {
    set band [format "bottom:%.2f-%.2f" $position [expr {$position + $span}]]
    set_io_pin_constraint -region $band -pin_names [port_names $group]
  }
  set position [expr {$position + $span}]
}

place_pins -hor_layers M4 -ver_layers M5
