# ============================================================================
# route_report.tcl : top final DEF and routed timing at one corner
# ============================================================================

# Each corner is timed in a session of its own, as sign-off does. The slow
# session writes the final DEF and copies the routed ECO's parasitics, which
# the fast one reads. The partitions come in by the views that the route
# stages read.

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set corner    $::env(REPORT_CORNER)
set process   [dict get {slow SS fast FF} $corner]
set views_dir [file normalize [file join [file dirname $::env(FINAL_OUT)] .. route views]]

set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
                    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
                    $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeram7_64x256.lib $views_dir/csc_bank_${corner}.lib $views_dir/csc_dir_${corner}.lib
foreach library $libraries {
  read_liberty $library
}
set ::env([string toupper $corner]_LIB_FILES) $libraries

read_db $::env(FINAL_ODB)

# ============================================================================
# Final DEF and parasitics
# ============================================================================
# The parasitics are those that the routed ECO extracted from the final
# layout (route_extract.tcl).
if {$corner eq "slow"} {
  write_def $::env(FINAL_OUT).def
  file copy -force [file join [file dirname $::env(FINAL_ODB)] 6_1_fill.spef] $::env(FINAL_OUT).spef
}
read_spef $::env(FINAL_OUT).spef

# The port budgets count from the mean arrival of this layout's tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

puts "$corner setup WNS (ps): [format %.1f [sta::worst_slack -max]]"
puts "$corner setup TNS (ps): [format %.1f [sta::total_negative_slack -max]]"
puts "$corner hold WNS (ps): [format %.1f [sta::worst_slack -min]]"
puts "$corner hold TNS (ps): [format %.1f [sta::total_negative_slack -min]]"

# ============================================================================
# Clock tree
# ============================================================================
# Latency and skew without derates, as the specification's budget counts them
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late  1.0 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells */fakeram*]

source [file join [file dirname [info script]] route_clock_groups.tcl]
report_clock_groups $corner
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

# ============================================================================
# Area
# ============================================================================
# Hold buffers of the flow's repair (holdN) and of the routed ECO in shift
# mode (shift_holdN)
set hold_cells 0
set hold_area  0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(shift_)?hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold_cells
  set hold_area [expr {$hold_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "$corner hold buffers: %d cells, %.1f um2" $hold_cells $hold_area]
report_design_area
