# ============================================================================
# route_clock_groups.tcl : top clock sinks by group and their arrivals
# ============================================================================

# Internal latency of a partition at one corner, from the max_clock_tree_path
# arc of its view's clock pin; a view written with ideal clocks gives 0
proc partition_internal_latency {master corner} {
  set view ""
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if {[file tail $file] eq "${master}_${corner}.lib"} {
      set view $file
    }
  }
  if {$view eq ""} {
    error "no $corner view of $master among the $corner libraries"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;[^\}]*?values\(([^)]*)\)} $text -> values]} {
    return 0.0
  }
  set numbers [regexp -all -inline {[-0-9.eE+]+} $values]
  expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}
}

# Scene of a corner, or the only one
proc corner_scene {corner} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} {
      return $corner
    }
  }
  [lindex [sta::scenes] 0] name
}

# Rising-edge arrival at a clock pin, midway between early and late as the
# port budgets count it
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Clock pins of the partitions, the staging SRAMs, the core and register
# flip-flops and the divider. The divider's register launches clk_reg and is
# kept apart from the sinks that the port budgets count.
proc clock_sink_groups {} {
  set groups [dict create partitions {} staging {} clk {} clk_reg {} divider {}]
  foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_macro]} continue
    set pin [get_pins -quiet [get_full_name $inst]/clk]
    if {$pin eq ""} continue
    if {[string match fakeram* [get_property $inst ref_name]]} {
      dict lappend groups staging $pin
    } else {
      dict lappend groups partitions $pin
    }
  }

  set register_pins {}
  if {[llength [get_clocks -quiet clk_reg]]} {
    foreach pin [all_registers -clock clk_reg -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      dict lappend groups clk_reg $pin
      dict set register_pins [get_full_name $pin] 1
    }
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[get_property [$pin instance] is_macro] || [dict exists $register_pins $name]} continue
    if {[string match *u_clock_divider.divided_q* $name]} {
      dict lappend groups divider $pin
    } else {
      dict lappend groups clk $pin
    }
  }
  return $groups
}

# Least, mean and largest arrival of a list of pins
proc arrival_range {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return {}
  }
  list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
       [tcl::mathfunc::max {*}$times]
}

# One line per group, partitions with their internal latency added
proc report_clock_groups {corner} {
  set scene  [corner_scene $corner]
  set groups [clock_sink_groups]
  foreach pin [dict get $groups partitions] {
    set master   [get_property [$pin instance] ref_name]
    set internal [partition_internal_latency $master $corner]
    set arrival  [clock_arrival $pin $scene]
    puts [format "%s clock pin %-14s %7.1f ps, internal %6.1f ps, sinks at %7.1f ps" $corner \
            [get_full_name $pin] $arrival $internal [expr {$arrival + $internal}]]
  }
  foreach group {staging clk clk_reg divider} {
    set range [arrival_range [dict get $groups $group] $scene]
    if {![llength $range]} continue
    puts [format "%s clock group %-10s %5d pins, %7.1f to %7.1f ps, mean %7.1f ps" $corner $group \
            [llength [dict get $groups $group]] [lindex $range 0] [lindex $range 2] [lindex $range 1]]
  }
}
