# ============================================================================
# eco_ports.tcl : routed ECO on the last port misses
# ============================================================================

# The fill step only copies the routed database, and carries this ECO. The
# port inputs have windows of a few ps between setup at SS and hold at FF.
# Threshold swaps change no wire, since the three libraries share every
# cell's outline and pins. Removed hold buffers, new sizes and clock buffers
# do, so only their nets are routed again, in up to three passes. Where the
# window allows no more, hold keeps 2 ps on the port paths in place of the
# margin.
source $::env(FLOW_DIR)/csc_dir/port_sizing.tcl

set margin $::env(PORT_HOLD_MARGIN)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

set ::corner_references 0

proc extract {} {
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  if {$::corner_references} {
    corner_references clk
  }
  puts [format "Extracted: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Cells of the placement that keep their master and location
proc placement_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Only new and resized cells move, and only their nets are routed again, so
# that the rest of the routing holds.
proc route_changes {before} {
  set block [ord::get_db_block]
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
set before [placement_snapshot]

remove_port_hold_buffers 2
size_on_misses 3 0
size_on_hold_misses 3 0 2
route_changes $before

# ============================================================================
# Hold buffers on the new wires
# ============================================================================
# The rest is timed as sign-off times it, so that the last misses are read
# to the ps. Hold buffers anywhere on them come out where hold keeps 4 ps
# without them. Only the short nets between the logic and the register are
# routed again, since sizing here would also move the port nets, whose new
# wires lost 4 ps of setup in a trial.
set ::corner_references 1
extract

if {[llength [setup_misses]]} {
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]
  remove_port_hold_buffers 4 0
  route_changes $before
  extract
}

size_on_misses 2 1
size_on_hold_misses 2 1 0

# ============================================================================
# Later capture clocks
# ============================================================================
if {[llength [setup_misses]]} {
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]
  delay_capture_clocks BUFx3_ASAP7_75t_SL {slow 20 fast 14}
  route_changes $before
  extract
}

# ============================================================================
# Threshold swaps on the last wires
# ============================================================================
size_on_misses 2 1
size_on_hold_misses 2 1 0

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
