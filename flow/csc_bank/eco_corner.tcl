# ============================================================================
# eco_corner.tcl : routed slack and threshold trials at one corner
# ============================================================================

set corner  $::env(ECO_CORNER)
set process [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(ECO_ODB)

# The port buffers are kept from repair, and take a threshold here too
proc swap {name cell} {
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $cell
  $inst setDoNotTouch $kept
}

# Swaps chosen so far
foreach {name cell} [source $::env(ECO_SWAPS)] {
  swap $name $cell
}

read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ECO_OUT) w]
puts $out [list worst $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# ============================================================================
# Misses under the margins
# ============================================================================
# Each endpoint under its margin, with the logic cells of its worst path
set margins [dict create max $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)]
dict for {check margin} $margins {
  set ends [find_timing_paths -path_delay $check -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_name $inst] eq ""} continue
      if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} continue
      set name [get_name $inst]
      if {$name ni $cells} {
        lappend cells $name
      }
    }
    puts $out [list miss $corner $check [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] $cells]
  }
}

# ============================================================================
# Threshold trials
# ============================================================================
# Each candidate takes every threshold of its own size in turn, and the
# worst slacks at its pins are recorded before the cell goes back. A
# flip-flop's pins hold both the paths that it starts and those it ends.
foreach name [source $::env(ECO_CANDIDATES)] {
  set original [get_property [get_cells $name] ref_name]
  set pins     [get_pins -of_objects [get_cells $name]]
  regsub {_ASAP7_75t_(L|R|SL)$} $original {} size
  foreach vt {L R SL} {
    set cell ${size}_ASAP7_75t_$vt
    if {![llength [get_lib_cells -quiet */$cell]]} continue
    swap $name $cell
    set setup 1e30
    set hold  1e30
    foreach pin $pins {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold  [expr {min($hold,  [get_property $pin slack_min])}]
    }
    puts $out [list trial $corner $name $cell $setup $hold]
  }
  swap $name $original
}
close $out
