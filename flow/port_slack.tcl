# ============================================================================
# port_slack.tcl : routed slack of each port group against its budget
# ============================================================================
# Reads a level's final database with its extracted parasitics at one corner
# (REPORT_CORNER), in each mode, and prints the worst setup and hold slack
# of the paths from each input group and to each output group, as the
# level's own constraints (its port budgets) time them. Each corner is timed
# in a session of its own, as sign-off does: with both loaded, the fast
# corner read hold 3 ps worse than the final report at FF. PORT_GROUPS lists
# the groups' patterns; a group that matches no port is an error, and a
# group whose ports no path reaches prints "untimed".

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(REPORT_CORNER)
set process  [dict get {slow SS fast FF} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1

proc worst {kind from_to ports} {
  if {$from_to eq "from"} {
    set paths [find_timing_paths -path_delay $kind -from $ports -group_path_count 1]
  } else {
    set paths [find_timing_paths -path_delay $kind -to $ports -group_path_count 1]
  }
  if {![llength $paths]} {
    return "untimed"
  }
  set least ""
  foreach path $paths {
    # The timer gives seconds
    set slack [expr {[$path slack] * 1e12}]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  format "%.1f" $least
}

foreach mode {func shift} {
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
  } else {
    unset -nocomplain ::SIGNOFF_MODE
  }
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  foreach group $::env(PORT_GROUPS) {
    set inputs  [get_ports -quiet -filter "direction == input"  $group]
    set outputs [get_ports -quiet -filter "direction == output" $group]
    if {![llength $inputs] && ![llength $outputs]} {
      error "port group $group matches no port"
    }
    foreach {direction ports from_to} [list in $inputs from out $outputs to] {
      if {![llength $ports]} continue
      puts [format "PORT %-4s %-6s %-14s %-3s %3d  setup %8s  hold %8s" \
              $corner $mode $group $direction [llength $ports] \
              [worst max $from_to $ports] [worst min $from_to $ports]]
    }
  }
}
