# ============================================================================
# route_hold.tcl : hold repair on the extracted routed wires
# ============================================================================

# Hold after global routing read the lookup inputs 11 to 17 ps better than
# the extracted routes did, so hold is repaired once more here, on
# parasitics extracted from the detailed routes, and the nets that change
# are routed again. Detailed routing runs last, since extraction leaves the
# router's patches out of the database.

set block [ord::get_db_block]

# Routed parasitics
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) -verbose

# The repair leaves some lookup inputs under the margin (RSZ-0064) while
# they keep 25 ps of setup or more. Each gets a buffer at its own pin, an
# LVT one, which costs about 20 ps at SS for the 10 ps that FF needs.
set margin $::env(ROUTED_HOLD_SLACK_MARGIN)
set count  0
foreach pin [get_pins -hierarchical */D] {
  set hold  [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold eq "INF" || $hold >= $margin || $setup < 25} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
    -buffer_name hold_routed_$count -net_name hold_routed_net_$count
  incr count
}
puts "Hold buffers at single pins: $count"
detailed_placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Nets of new and moved cells lose their wires
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Hold repair on routed wires: [dict size $changed] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 1
}
