# ============================================================================
# route_partition_inputs.tcl : repeaters on slow nets between partitions
# ============================================================================

# Nets from one partition to another keep no repeater from placement on
# (port_buffers.tcl), and no cell of the top drives them to be sized. A
# partition input whose slew at SS comes within 20 ps of its own limit gets
# a BUFx4 3 um outside the partition's edge beside the pin, which takes the
# pin's load off the long wire. On the routed top of ee45d15 sign-off read
# 263.0 ps at u_dir/dreq_conn_id[1], driven from bank 0 over bank 1 on M7,
# against the pin's limit of 257.1 ps, on a path with 467 ps of setup to
# spare. The limits are those of the partitions' slow views.
proc partition_pin_limits {} {
  set limits [dict create]
  foreach file $::env(SLOW_LIB_FILES) {
    if {![regexp {^(csc_bank|csc_dir)_slow\.lib$} [file tail $file] -> cell]} continue
    set pin ""
    set in [open $file]
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
      if {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
        dict set limits $cell/$pin $value
        set pin ""
      }
    }
    close $in
  }
  if {![dict size $limits]} {
    error "partition inputs: no pin limits in the partitions' slow views"
  }
  return $limits
}

proc slow_partition_inputs {limits margin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {csc_bank csc_dir}} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set key $master/[[$iterm getMTerm] getName]
      if {![dict exists $limits $key]} continue
      set name [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property [get_pins $name] slew_max]
      set limit [dict get $limits $key]
      if {$slew eq "" || $slew <= $limit - $margin} continue
      lappend found $iterm
      puts [format "Slow partition input %s: %.1f ps against %.1f ps" [$inst getName]/[[$iterm getMTerm] getName] $slew $limit]
    }
  }
  return $found
}

# The repeater stands off the nearest edge of the partition, and joins the
# fence that holds its place, if any
proc partition_input_repeaters {iterms} {
  set block [ord::get_db_block]
  set offset [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box  [$inst getBBox]
    lassign [$iterm getAvgXY] ok x y
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] - bx by

    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name] \
                  -buffer_name partition_repeater -net_name partition_repeater_net]
    set repeater [$block findInst [get_full_name $buffer]]
    $repeater setLocation $bx $by
    $repeater setPlacementStatus PLACED
    foreach candidate [$block getGroups] {
      set region [$candidate getRegion]
      if {$region eq "NULL"} continue
      foreach fence [$region getBoundaries] {
        if {$bx >= [$fence xMin] && $bx < [$fence xMax] && $by >= [$fence yMin] && $by < [$fence yMax]} {
          $candidate addInst $repeater
        }
      }
    }
    $net setDoNotTouch $kept
    [[$repeater findITerm Y] getNet] setDoNotTouch $kept
    puts [format "Repeater %s for %s/%s at (%.1f, %.1f) um" [$repeater getName] [$inst getName] \
            [[$iterm getMTerm] getName] [expr {double($bx) / [$block getDbUnitsPerMicron]}] \
            [expr {double($by) / [$block getDbUnitsPerMicron]}]]
  }
}

set partition_limits [partition_pin_limits]
read_mode_constraints func
set slow_partition_pins [slow_partition_inputs $partition_limits 20]
puts "Slow partition inputs: [llength $slow_partition_pins]"
if {[llength $slow_partition_pins]} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/csc_top/route_layers.tcl
  global_route -start_incremental
  set before [placement_snapshot]
  set ::eco_nets {}
  partition_input_repeaters $slow_partition_pins
  route_changes $before
  extract
  read_mode_constraints func
  puts "Slow partition inputs after the repeaters: [llength [slow_partition_inputs $partition_limits 20]]"
  foreach mode {shift func} {
    read_mode_constraints $mode
    puts [format "After the repeaters in %s mode: setup %.1f ps, hold %.1f ps" $mode \
            [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
