# ============================================================================
# flat_clock_classes.tcl : clock insertion delay by level and sink class
# ============================================================================
# Times the top flat with every partition's routed netlist and parasitics
# at one corner, as flat_timing.tcl does, and prints the earliest and latest
# clock arrival of each class of clk and clk_reg sinks, without derates, as
# the specification's latency budget counts them: the partitions' clock
# pins, and each level's flip-flops and each SRAM type, with a partition's
# sinks also counted from its own clock pin. A class with no sink is not
# printed; a sink without an arrival is an error.

set corner  [dict get {slow SS fast FF} $::env(FLAT_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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

set partitions {}
foreach {path spef} $::env(FLAT_SPEFS) {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
    lappend partitions $path
  }
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram*]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF"} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# A partition's clock pin: the first cell input on its clock net
set pin_arrival [dict create]
foreach path $partitions {
  set roots [get_pins -quiet -of_objects [get_nets -quiet $path/clk] -filter "direction == input"]
  if {[llength $roots] != 1} {
    error "expected one clock root inside $path, found [llength $roots]"
  }
  dict set pin_arrival $path [arrival $roots]
}

proc add {classes key value} {
  upvar $classes table
  if {![dict exists $table $key]} {
    dict set table $key [list $value $value 1]
  } else {
    lassign [dict get $table $key] low high count
    dict set table $key [list [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
  }
}

set classes [dict create]
dict for {path value} $pin_arrival {
  add classes "clk partition_pins [regsub {[0-9]+$} $path {}]" $value
}
foreach clock {clk clk_reg} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_full_name [$pin instance]]
    if {[string match {u_clock_divider.divided_q*} $inst]} continue
    set master [get_property [$pin instance] ref_name]
    set kind [expr {[string match fakeram* $master] ? $master : "flip-flops"}]
    set value [arrival $pin]
    set level top
    foreach path $partitions {
      if {[string match $path/* $inst]} {
        set level $path
        break
      }
    }
    if {$level eq "top"} {
      add classes "$clock top $kind" $value
    } else {
      set name [regsub {[0-9]+$} $level {}]
      add classes "$clock $name $kind" $value
      add classes "$clock ${name}_internal $kind" [expr {$value - [dict get $pin_arrival $level]}]
    }
  }
}
dict for {key figures} $classes {
  lassign $figures low high count
  puts [format "CLASS %-4s %-8s %-16s %-16s %6d %7.1f %7.1f" $corner {*}$key $count $low $high]
}
puts "CLASS end"
