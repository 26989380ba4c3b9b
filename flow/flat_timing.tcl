# ============================================================================
# flat_timing.tcl : top and partitions timed flat at one corner
# ============================================================================

# Every level's routed netlist is read, and each partition instance gets its
# own level's extracted parasitics by path, so that the partitions' clock
# trees and port paths are timed as built, not through their views. One
# corner a session, as for the views.

set corner  [dict get {slow SS fast FF} $::env(FLAT_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries and netlists
# ============================================================================
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design csc_top

# ============================================================================
# Parasitics and constraints
# ============================================================================
# The parasitics come first: the constraints count the port budgets from the
# register nearest the mean clock arrival, which needs the wires.
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The port budgets count from the top's own registers, as in the route
# stages and sign-off, which read the partitions by their views. Flat, the
# partitions' flip-flops would join the mean and move the reference register
# into a bank (23.4 ps earlier at SS), so their clock roots are held off
# while the constraints are read.
set partition_clock_pins {}
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} continue
  set roots [get_pins -quiet -of_objects [get_nets -quiet $path/clk] -filter "direction == input"]
  if {![llength $roots]} {
    error "no clock root inside $path"
  }
  lappend partition_clock_pins {*}$roots
}
set_disable_timing $partition_clock_pins

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock {clk clk_reg} {
  set reference [at_mean_arrival $clock]
  if {[lsearch $reference -reference_pin] < 0} {
    error "no port reference register of $clock"
  }
  puts "FLAT reference $clock [get_full_name [lindex $reference end]]"
}

unset_disable_timing $partition_clock_pins

# ============================================================================
# Reports
# ============================================================================
puts "FLAT corner $::env(FLAT_CORNER)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# ============================================================================
# Insertion delay
# ============================================================================
# At every flip-flop and SRAM clock pin of each clock, the partitions' own
# included, without derates, as the specification's budget counts it. The
# divider's flip-flop (u_clock_divider.divided_q), whose output becomes
# clk_reg behind a buffer and the clock mux, is clocked from an early tap by
# design and is no sink of the core domain, so it is left out.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram*]
foreach clock {clk clk_reg} {
  set low  ""
  set high ""
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match {u_clock_divider.divided_q*} [get_full_name [$pin instance]]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      error "no arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
    incr count
  }
  if {!$count} {
    error "no sink of $clock"
  }
  puts [format "FLAT sinks %s %d %.1f %.1f %s %s" $clock $count [lindex $low 0] [lindex $high 0] \
          [lindex $low 1] [lindex $high 1]]
}
puts "FLAT end"
