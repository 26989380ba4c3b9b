# ============================================================================
# route_cts_repair.tcl : top tree finish, port budgets and timing repair
# ============================================================================

source [file join $::env(FLOW_DIR) csc_top route_clock_groups.tcl]

set block [ord::get_db_block]

# ============================================================================
# Fences closed again
# ============================================================================
# The tree builder still leaves the leaf buffers of fenced flip-flops
# outside their fence, at its ends, up to 100 um from their loads. Each leaf
# buffer whose loads all belong to one fence joins that fence's group and
# moves to the middle of its loads, so that only its input wire is long.
foreach region $::fence_regions {
  $region setRegionType EXCLUSIVE
}

set moved 0
set ::fenced_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getGroup] ne "NULL"} continue
  set groups {}
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set group [[$iterm getInst] getGroup]
    dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
    lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    incr loads
  }
  if {$loads == 0 || [dict size $groups] != 1 || [dict exists $groups none]} continue
  set group [lindex [dict values $groups] 0]
  set inst  [$driver getInst]
  $group addInst $inst
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  incr moved
  lappend ::fenced_leaves $inst
}
puts "Clock buffers moved into fences: $moved"

# A leaf buffer moved into the response strip can stand 90 um or more from
# its driver, past the directory (sign-off read 398 ps of slew at the input
# of one, clkbuf_leaf_28_clk, fed by a BUFx4). Where a moved leaf buffer
# stands more than 60 um from its driver, the driver becomes the tree's
# largest buffer.
set largest [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set upsized 0
foreach inst $::fenced_leaves {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lassign [$driver_inst getLocation] driver_x driver_y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
  if {$distance > 60 && [[$driver_inst getMaster] getName] ne [$largest getName]} {
    $driver_inst swapMaster $largest
    incr upsized
  }
}
puts "Drivers of far leaf buffers made BUFx12: $upsized"
detailed_placement

# ============================================================================
# Staging SRAM clock pins onto the register tree
# ============================================================================
# Each SRAM gets a leaf buffer of its own, of the cell of the clk leaf buffer
# nearest to its clock pin and fed from the same net, so that the SRAM's
# clock pin load does not slow the flip-flops of a shared leaf.
set leaf_buffers {}
foreach pin [dict get [clock_sink_groups] clk] {
  set iterm [$block findITerm [get_full_name $pin]]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  dict set leaf_buffers [$driver getInst] [lrange [$driver getAvgXY] 1 2]
}

set count 0
foreach iterm $::staging_clock_pins {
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
  set buffer     [odb::dbInst_create $block [$nearest getMaster] staging_clock_buffer_$count]
  set leaf_net   [odb::dbNet_create $block staging_clock_net_$count]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr count

  puts [format "SRAM clock pin %s/%s on %s, beside leaf %s" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$buffer getName] [$nearest getName]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Divider tap
# ============================================================================
# The tree builder clocks the divider on a leaf of the clk tree, so that the
# clk_reg sinks come about 120 ps after the clk sinks. The divider gets a
# branch of its own instead: a chain of buffers, one every 60 um or less,
# from the driver of a net on its old path to the divider, so that the trunk
# carries no long wire. The branch moves up the path one net at a time and
# stays where the clk_reg sinks' mean arrival is nearest the clk sinks'.
# Buffers of the old path left with no load are removed.
set scene       [corner_scene slow]
set groups      [clock_sink_groups]
set divider_pin [$block findITerm [get_full_name [lindex [dict get $groups divider] 0]]]
set leaf_master [[[[$divider_pin getNet] getFirstOutput] getInst] getMaster]
set spacing     [expr {60 * [$block getDbUnitsPerMicron]}]

proc register_offset {groups scene} {
  estimate_parasitics -placement
  expr {[lindex [arrival_range [dict get $groups clk_reg] $scene] 1] -
        [lindex [arrival_range [dict get $groups clk] $scene] 1]}
}

# Buffers from the driver of a net to a pin, along x first, then y
proc divider_branch {net pin master spacing} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match divider_branch_* [$inst getName]]} {
      odb::dbNet_destroy [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
  }
  # The branch starts at the pin of the net nearest the divider, so that a
  # branch from the trunk leaves it at the hub, not at the clock port
  lassign [lrange [$pin getAvgXY] 1 2] x1 y1
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set distance [expr {abs($x - $x1) + abs($y - $y1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set x0 $x
      set y0 $y
    }
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {max(1, int(ceil($length / double($spacing))))}]
  set input  $net
  for {set index 0} {$index < $count} {incr index} {
    set step [expr {$length * $index / double($count)}]
    set dx   [expr {min($step, abs($x1 - $x0))}]
    set dy   [expr {$step - $dx}]
    set x    [expr {round($x0 + ($x1 >= $x0 ? $dx : -$dx))}]
    set y    [expr {round($y0 + ($y1 >= $y0 ? $dy : -$dy))}]
    set buffer [odb::dbInst_create $block $master divider_branch_$index]
    set output [odb::dbNet_create $block divider_branch_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $pin disconnect
  $pin connect $input
  return $count
}

set first_net   [$divider_pin getNet]
set best_net    ""
set best_offset 0
set net         $first_net
while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
  set count  [divider_branch $net $divider_pin $leaf_master $spacing]
  set offset [register_offset $groups $scene]
  puts [format "Divider branch from %s, %d buffers: clk_reg %+.1f ps from clk" [$net getName] $count $offset]
  if {$best_net eq "" || abs($offset) < abs($best_offset)} {
    set best_net    $net
    set best_offset $offset
  }
  if {$offset < 0} break
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
divider_branch $best_net $divider_pin $leaf_master $spacing

set net $first_net
while {$net ne $best_net && [llength [$net getITerms]] == 1} {
  set unused [[$net getFirstOutput] getInst]
  set net    [[$unused findITerm A] getNet]
  odb::dbNet_destroy [[$unused findITerm Y] getNet]
  odb::dbInst_destroy $unused
}
detailed_placement
puts [format "Divider tap: %s, clk_reg %+.1f ps from clk" [$best_net getName] [register_offset $groups $scene]]

# ============================================================================
# Mean arrival
# ============================================================================
# The trunk and the tree set the latency; no delay is added at the root,
# since a later clock only widens the derates' spread at hold.
set scene      [corner_scene slow]
set clock_pins [dict get [clock_sink_groups] clk]
puts [format "Mean clk arrival: %.1f ps" [lindex [arrival_range $clock_pins $scene] 1]]

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_groups slow
report_clock_groups fast

# ============================================================================
# Port buffers
# ============================================================================
# Timing repair removes buffers that it finds of no use, the port buffers of
# placement among them, and sign-off wants one at every port. Every port
# keeps its buffer.
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr count
  }
}
puts "Port buffers kept: $count"

# ============================================================================
# Scan enable and test mode trees
# ============================================================================
# Both modes hold these ports constant, so repair sees no slew on their
# trees, while sign-off checks it: on the top routed with the router
# settings of 0f8236d, 23 scan_en pins in the response strip had slews of up
# to 460 ps at SS against 320 ps. The trees are repaired once with the case
# analysis lifted, as in the partitions. Each of their buffers whose loads
# all lie in one fence joins that fence at the middle of its loads, and the
# trees are kept from later repairs.
unset -nocomplain ::SIGNOFF_MODE
read_sdc $::env(PROJECT_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    lappend found $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_buffers [$output getNet]]
      }
    }
  }
  return $found
}

set kept  0
set moved 0
foreach port {scan_en test_mode} {
  foreach inst [tree_buffers [[$block findBTerm $port] getNet]] {
    $inst setDoNotTouch 1
    incr kept
    if {[$inst getGroup] ne "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    set groups {}
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set group [[$iterm getInst] getGroup]
      dict set groups [expr {$group eq "NULL" ? "none" : [$group getName]}] $group
      lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
      incr loads
    }
    if {$loads == 0 || [dict size $groups] != 1 || [dict exists $groups none]} continue
    [lindex [dict values $groups] 0] addInst $inst
    $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
    incr moved
  }
}
detailed_placement
puts "Scan enable and test mode buffers kept: $kept, moved into fences: $moved"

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

# Each mode's port budgets count from each corner's register, as sign-off
# reads them one corner a session (port_references.tcl). With one register
# for both corners, the tree stage's repair left the lookup inputs into the
# banks 15 ps short of hold at FF on the routed layout, and the routed ECO's
# 1,622 buffers on them cost 64 ps of setup when their nets were routed
# again.
source $::env(FLOW_DIR)/csc_top/port_references.tcl

proc read_mode_constraints {mode} {
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
  } else {
    unset -nocomplain ::SIGNOFF_MODE
  }
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  top_corner_references
}

# Shift mode: hold on the scan chains
read_mode_constraints shift

set area_before [cell_area]
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
set area_after  [cell_area]
puts [format "Shift-mode hold repair: %.1f um2 added to %.1f um2" \
        [expr {$area_after - $area_before}] $area_before]

# Scan link out of the divider
# The divider's flip-flop is clocked from the trunk, about 400 ps at SS
# before the next flip-flop of its chain, and hold repair leaves the link as
# it is because the same net carries the register clock. Buffers in front
# of the scan input alone give it the delay (up to 60, about 13 ps each at
# FF), and are kept from later repairs.
foreach clock_pin [dict get [clock_sink_groups] divider] {
  set output [get_pins -of_objects [$clock_pin instance] -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    if {[lindex [split [get_full_name $load] /] end] ne "SI"} continue
    set count 0
    while {[get_property $load slack_min] < $::env(SCAN_HOLD_SLACK_MARGIN)} {
      if {$count == 60} {
        error "scan link [get_full_name $load]: hold still [get_property $load slack_min] ps after $count buffers"
      }
      set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -load_pins $load \
                    -buffer_name divider_scan_delay -net_name divider_scan_net]
      set_dont_touch $buffer
      estimate_parasitics -placement
      incr count
    }
    puts [format "Scan link to %s: %d buffers, hold slack %.1f ps" [get_full_name $load] $count \
            [get_property $load slack_min]]
  }
}

# Function mode: setup, then hold at both corners
read_mode_constraints func

set area_before [cell_area]
repair_timing_helper
set area_after  [cell_area]
puts [format "Function-mode repair: %.1f um2 added" [expr {$area_after - $area_before}]]

# ============================================================================
# Port hold buffers into the fences
# ============================================================================
# Hold repair pads the lookup and fill inputs by about 80 ps at SS, since the
# port budgets count from one reference register and the 5% derates apply to
# the whole clock latency. The lookup inputs run from the west pins straight
# into the banks, and their buffers had been placed in the 5 um channels
# between the banks, up to 40 um from their pins, where they crowded global
# routing. Hold buffers next to a port, or behind its fenced port buffer,
# join the fence nearest to its pin, within 10 um. The move shortens their wires, so hold is repaired once more
# in both modes and the new buffers moved too.
source $::env(FLOW_DIR)/csc_top/port_hold_fences.tcl

port_hold_buffers_into_fences

read_mode_constraints shift
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose

read_mode_constraints func
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

port_hold_buffers_into_fences

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_groups slow
report_clock_groups fast
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
