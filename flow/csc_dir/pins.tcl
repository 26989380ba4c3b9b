# ============================================================================
# pins.tcl : directory pin placement by interface
# ============================================================================

# The directory sits in the top's middle band with banks 0 and 1 to the
# north and banks 2 and 3 to the south. Each stage's slice of the bank
# interfaces faces its banks, with the two stages of one edge interleaved
# bit by bit, since both banks' pins lie over the same span. The owner's
# updates and the register block's ports use the north edge, the clock,
# resets, scan and the staging ports the south edge, the clock at its middle.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# Bank interface bits by stage: a bus of 4 x W bits holds stage s in bits
# s*W to s*W+W-1
set stage_pins [dict create 0 {} 1 {} 2 {} 3 {}]
set bus_width  [dict create]
foreach name [port_names {dreq_* dch_*}] {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict incr bus_width $base
  } else {
    error "pins: bank interface port $name is not a bus"
  }
}
set ordered {}
foreach name [port_names {dreq_* dch_*}] {
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set slice [expr {[dict get $bus_width $base] / 4}]
  lappend ordered [list $base [expr {$bit % $slice}] [expr {$bit / $slice}] $name]
}
set ordered [lsort -index 0 [lsort -index 1 -integer $ordered]]
foreach entry $ordered {
  lassign $entry base bit stage name
  dict lappend stage_pins $stage $name
}

# Interleave two stages' slices, bit by bit
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    if {$a ne ""} { lappend merged $a }
    if {$b ne ""} { lappend merged $b }
  }
  return $merged
}

# Pins in order along an edge, spread evenly between 2 um margins
proc place_row {names edge width height} {
  set pitch [expr {($width - 4.0) / [llength $names]}]
  set x     [expr {2.0 + $pitch / 2}]
  set y     [expr {$edge eq "north" ? $height : 0.0}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set north [concat \
  [lsort -dictionary [port_names {cfg_*}]] \
  [interleave [dict get $stage_pins 0] [dict get $stage_pins 1]] \
  [lsort -dictionary [port_names {dupd_*}]]]
set south_bank [interleave [dict get $stage_pins 3] [dict get $stage_pins 2]]
set south_top  [lsort -dictionary [port_names {rst_n scan_* test_mode stg_* mreq_* fbeat_*}]]

# The clock takes the middle of the south edge, and the top's ports its
# east end
set south [concat $south_bank $south_top]
set south [linsert $south [expr {[llength $south] / 2}] clk]
place_row $north north $width $height
place_row $south south $width $height
