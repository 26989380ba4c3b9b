# ============================================================================
# eco_ports.tcl : routed ECO on the last port misses
# ============================================================================

# The fill step only copies the routed database, and carries this ECO. The
# port inputs have windows of a few ps, which the flow's timing and
# sign-off's read 1 to 3 ps apart. Threshold swaps change no wire, since the
# three libraries share every cell's outline and pins. Hold buffers at the
# ports and cell sizes do, so their nets are routed again once. Where the
# window allows no more, hold keeps 2 ps on the port paths in place of the
# margin.
source $::env(FLOW_DIR)/csc_dir/port_sizing.tcl

set margin $::env(PORT_HOLD_MARGIN)
set block  [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "Extracted: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ============================================================================
# Threshold swaps at the margin
# ============================================================================
extract
size_on_misses $margin 1
size_on_hold_misses $margin 1 0

# ============================================================================
# Port hold buffers and sizes
# ============================================================================
remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(FLOW_DIR)/csc_dir/route_layers.tcl
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_port_hold_buffers 2
size_on_misses 3 0
size_on_hold_misses 3 0 2

# Cells that kept their master stay where they are, so that only resized
# cells move and the rest of the routing holds.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of every cell that is new, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Nets routed again: [dict size $touched]"

global_route -end_incremental
set route_args {-bottom_routing_layer M2 -top_routing_layer M6 -droute_end_iter 64 -verbose 1}
detailed_route {*}$route_args
set repairs 0
while {[check_antennas] && $repairs < 5} {
  repair_antennas
  detailed_route {*}$route_args
  incr repairs
}

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# ============================================================================
# Threshold swaps on the new wires
# ============================================================================
extract
size_on_misses 2 1
size_on_hold_misses 2 1 0

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
