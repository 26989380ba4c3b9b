# ============================================================================
# cts_repair.tcl : SRAM clocks on the tree, port budgets, timing repair
# ============================================================================

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins onto the register tree
# ============================================================================
# Each SRAM gets a buffer of its own, of the same cell as the leaf buffer
# nearest to its clock pin, standing beside that leaf and fed from the same
# net. A shared leaf would carry the SRAM's 25 fF on top of its flip-flops.
# The buffer stays among the logic and drives the wire to the pin, up to
# 80 um over the other macros. Placed at the pin, it was legalized into the
# lookup pin strip, and the wire to it loaded the net above the west leaves.
# A pin more than 40 um away is fed one level higher, since its wire alone
# clocked ways 0 and 1 11 to 20 ps after the latency budget's end.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaf_buffers [$driver getInst] [lrange [$driver getAvgXY] 1 2]
  }
}

set count 0
foreach iterm $::sram_clock_pins {
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set nearest ""
  set nearest_distance 0
  dict for {leaf location} $leaf_buffers {
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set parent_net [[$nearest findITerm A] getNet]
  if {$nearest_distance > 40000} {
    set parent_net [[[[$parent_net getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer   [odb::dbInst_create $block [$nearest getMaster] sram_clock_buffer_$count]
  set leaf_net [odb::dbNet_create $block sram_clock_net_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  incr count

  puts [format "SRAM clock pin %s/%s on %s, beside leaf %s, fed from %s" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$nearest getName] [$parent_net getName]]
}

# ============================================================================
# Root delay
# ============================================================================
# Where the tree alone reaches its sinks too early for the latency budget, a
# chain of buffers at the clock pin (none in the list for a tree that is
# late enough) adds the difference to every sink alike.
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set count 0
foreach cell $::env(CLOCK_ROOT_DELAY) {
  set buffer   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_buffer_$count]
  set tree_net [odb::dbNet_create $block clock_delay_net_$count]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm connect $tree_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  lassign [lrange [[lindex [$port_net getBTerms] 0] getFirstPinLocation] 1 2] pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count
}

# Input ports without a buffer
# Repair at placement turns some port buffers of long nets into inverter
# pairs, and a lookup pin then drives the wire over the data macros from
# the outside driver. Each such port gets a buffer at its pin again.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue

  set buffer    [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] port_buffer_$count]
  set input_net [odb::dbNet_create $block port_buffer_net_$count]
  foreach iterm $loads {
    $iterm connect $input_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $input_net
  $buffer setLocation {*}[lrange [$bterm getFirstPinLocation] 1 2]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "Input port buffers restored: $count"

global_connect
detailed_placement

# ============================================================================
# Port buffers
# ============================================================================
# Timing repair removes buffers that it finds of no use, the port buffers of
# placement among them, and leaves a port wired straight to a register, where
# it can't pad hold. Every port keeps its buffer.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  incr count
}
puts "Port buffers kept: $count"

# ============================================================================
# Port budgets against the built tree
# ============================================================================
# The constraints count port delays from the registers' mean clock arrival
# once the tree exists. Shift mode is read first, only to repair hold on the
# scan chains, whose paths function mode holds still.
set ::clock_tree_built 1

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

# Shift mode: hold on the scan chains
set ::SIGNOFF_MODE shift
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set area_before [cell_area]
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
set area_after  [cell_area]
puts [format "Shift-mode hold repair: %.1f um2 added to %.1f um2" \
        [expr {$area_after - $area_before}] $area_before]

# Scan enable and test mode trees
# Both modes hold these ports constant, so repair sees no slew on their
# trees, while sign-off checks it (up to 453 ps against 320 ps). They are
# repaired once with the case analysis lifted.
unset ::SIGNOFF_MODE
read_sdc $::env(PROJECT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Timing repair later removes buffers that lie on no timed path, so the
# trees' buffers are kept.
proc keep_tree {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr count
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr count [keep_tree [$output getNet]]
      }
    }
  }
  return $count
}
set count 0
foreach port {scan_en test_mode} {
  incr count [keep_tree [[$block findBTerm $port] getNet]]
}
puts "Scan enable and test mode buffers kept: $count"

# Function mode: setup, then hold at both corners
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set area_before [cell_area]
repair_timing_helper
set area_after  [cell_area]
puts [format "Function-mode repair: %.1f um2 added" [expr {$area_after - $area_before}]]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
