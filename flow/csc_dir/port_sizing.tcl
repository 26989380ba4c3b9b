# ============================================================================
# port_sizing.tcl : cell sizing on setup misses within the hold margin
# ============================================================================

# The port inputs have a window of a few ps between setup at SS and hold at
# FF, and hold repair pads them against estimated wires. Every logic cell on
# the worst path of a setup miss takes the cell of its kind that meets setup
# behind it with the most hold slack, or else leaves the most setup slack,
# while hold behind it keeps the margin at both corners. The slacks are
# those of its output, so that every endpoint behind it counts. Port
# buffers are kept from repair, and are sized here too.

# Kind of a cell: its function, without drive and threshold
proc cell_kind {cell} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $cell {} kind
  return $kind
}

# Cells of one kind; with same_size, those that differ in threshold only
proc kind_cells {cell same_size} {
  set kind [cell_kind $cell]
  regsub {_ASAP7_75t_(L|R|SL)$} $cell {} size
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_*] {
    set name [get_name $lib_cell]
    if {[cell_kind $name] ne $kind || [string match *xp* $name] || [string match *x1p* $name]} continue
    if {$same_size && ![string match ${size}_ASAP7_75t_* $name]} continue
    if {$name ni $found} {
      lappend found $name
    }
  }
  return $found
}

proc setup_misses {} {
  find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0
}

# Logic cells on the worst path of every miss, from start to end
proc miss_cells {misses} {
  set found {}
  foreach end $misses {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_name $inst] eq ""} continue
      set name [get_name $inst]
      if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $inst ref_name]] && $name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

proc size_on_misses {margin same_size} {
  set block [ord::get_db_block]
  set changed 0
  foreach pass {1 2} {
    set misses [setup_misses]
    if {![llength $misses]} break
    foreach name [miss_cells $misses] {
      set inst       [$block findInst $name]
      set output     [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
      set original   [get_property [get_cells $name] ref_name]
      set best       $original
      set best_setup [get_property $output slack_max]
      set best_hold  [get_property $output slack_min]
      set kept       [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach cell [kind_cells $original $same_size] {
        replace_cell $name $cell
        set setup [get_property $output slack_max]
        set hold  [get_property $output slack_min]
        if {$hold < $margin} continue
        if {($setup >= 0 && ($best_setup < 0 || $hold > $best_hold)) || ($best_setup < 0 && $setup > $best_setup)} {
          set best       $cell
          set best_setup $setup
          set best_hold  $hold
        }
      }
      replace_cell $name $best
      $inst setDoNotTouch $kept
      if {$best ne $original} {
        incr changed
      }
    }
    puts [format "Sizing pass %d: %d misses, setup %.1f ps, hold %.1f ps" $pass [llength $misses] \
            [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  return $changed
}

# Hold misses: each logic cell on the worst hold path takes the cell of its
# kind with the most hold slack behind it that keeps setup at the floor, or
# no worse where it is below the floor already
proc size_on_hold_misses {margin same_size setup_floor} {
  set block [ord::get_db_block]
  set changed 0
  set misses [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
  foreach name [miss_cells $misses] {
    set inst       [$block findInst $name]
    set output     [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    set original   [get_property [get_cells $name] ref_name]
    set best       $original
    set best_hold  [get_property $output slack_min]
    set floor      [expr {min($setup_floor, [get_property $output slack_max])}]
    set kept       [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach cell [kind_cells $original $same_size] {
      replace_cell $name $cell
      set setup [get_property $output slack_max]
      set hold  [get_property $output slack_min]
      if {$setup >= $floor && $hold > $best_hold} {
        set best      $cell
        set best_hold $hold
      }
    }
    replace_cell $name $best
    $inst setDoNotTouch $kept
    if {$best ne $original} {
      incr changed
    }
  }
  puts [format "Hold sizing: %d misses, setup %.1f ps, hold %.1f ps" [llength $misses] \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  return $changed
}

# Delay of a buffer and the worst hold slack through it, at one corner
proc hold_through {buffer corner} {
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -through [get_pins $buffer/Y] -fields {input_pins} -digits 3
  }
  if {![regexp -line "^\\s+(\\S+)\\s+\\S+ \[v^\] $buffer/Y \\(" $text -> delay] ||
      ![regexp -line {^\s+(\S+)\s+slack} $text -> slack]} {
    error "no hold path through $buffer at $corner"
  }
  list $slack $delay
}

# Hold buffers right at an input port, on setup misses, are taken out where
# hold behind them keeps the floor at every corner without them. The buffer
# tools keep every buffer on a port net, so the loads are moved by hand.
proc remove_port_hold_buffers {floor} {
  set block [ord::get_db_block]
  set candidates {}
  foreach end [setup_misses] {
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_name $inst]
      if {[string match hold* $name] && $name ni $candidates} {
        lappend candidates $name
      }
    }
  }

  set removed 0
  foreach name $candidates {
    set buffer [$block findInst $name]
    set input  [[$buffer findITerm A] getNet]
    if {![llength [$input getBTerms]]} continue
    set keep 0
    foreach corner $::env(CORNERS) {
      lassign [hold_through $name $corner] slack delay
      if {$slack - $delay < $floor} {
        set keep 1
      }
    }
    if {$keep} continue

    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $buffer} continue
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $kept
    }
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  puts [format "Port hold buffers removed: %d of %d, setup %.1f ps, hold %.1f ps" $removed [llength $candidates] \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  return $removed
}
