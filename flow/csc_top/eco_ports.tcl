# ============================================================================
# eco_ports.tcl : routed ECO on the top's last setup misses
# ============================================================================

# The fill step only copies the routed database, and carries this ECO. Hold
# repair pads the port paths against the timing of the clock tree stage, and
# some of its buffers stand on paths that the routed layout reads as setup
# misses with hold to spare (lk2_ready and lk3_ready on the top routed with
# the router settings of 0f8236d: up to ten BUFx4 after the lookup gate,
# -44.5 ps of setup, while hold to those ports had 145 ps or more at FF and
# SS in both modes). A hold buffer on a setup miss is taken out where hold
# through it keeps the floor without it at both corners, and only the nets
# of removed buffers are routed again. With both corners loaded the port
# budgets count from another register than sign-off's one corner a session
# (hold to lk3_ready read 174.8 ps at FF here, 162.6 ps alone), so the floor
# is 30 ps. hold_through is the directory's (eco_sizing.tcl links to its
# port_sizing.tcl). The flow sources this file inside a procedure, so the
# settings are global.
source $::env(FLOW_DIR)/csc_top/eco_sizing.tcl
source $::env(FLOW_DIR)/csc_top/port_references.tcl
source $::env(FLOW_DIR)/csc_top/port_hold_fences.tcl

global hold_floor
set hold_floor 30

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  set ::env(EXTRACT_DEF)  $::env(RESULTS_DIR)/6_1_fill_extract.def
  set ::env(EXTRACT_SPEF) $spef
  write_def $::env(EXTRACT_DEF)
  exec openroad -no_splash -no_init -threads 1 -exit $::env(FLOW_DIR)/csc_top/route_extract.tcl \
    > $::env(LOG_DIR)/6_1_extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "Extracted: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

proc placement_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# Unchanged cells stay where they are (a moved one counts as changed); the
# nets of every cell that changed lose their wires and are routed again
proc route_changes {before} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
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
  # The nets that lost a buffer join their loads to the buffer's input net
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Nets routed again: [dict size $touched]"

  # As the route stage (DETAILED_ROUTE_END_ITERATION of route.mk)
  global_route -end_incremental
  set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                    -droute_end_iter 64 -verbose 1]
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

# Hold buffers on the worst path of each setup miss, in path order. Each is
# taken out where the hold slack through it, less its delay and the delays
# of the buffers already taken out on the same path, keeps the floor at
# both corners. All slacks are read before the first change.
proc removable_hold_buffers {misses floor} {
  set chosen {}
  foreach end $misses {
    set removed_delay [dict create]
    foreach corner $::env(CORNERS) {
      dict set removed_delay $corner 0.0
    }
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      set name [get_name $inst]
      if {![string match hold* $name] || [get_name [$pin port]] ne "Y"} continue
      if {$name in $chosen} continue
      set keep 0
      set delays [dict create]
      foreach corner $::env(CORNERS) {
        lassign [hold_through $name $corner] slack delay
        dict set delays $corner $delay
        if {$slack - [dict get $removed_delay $corner] - $delay < $floor} {
          set keep 1
        }
      }
      if {$keep} continue
      lappend chosen $name
      foreach corner $::env(CORNERS) {
        dict set removed_delay $corner [expr {[dict get $removed_delay $corner] + [dict get $delays $corner]}]
      }
    }
  }
  return $chosen
}

# A buffer's loads move to its input net, and the buffer and its output net
# go. The buffer tools keep every buffer on a port net, so this is by hand.
proc remove_hold_buffer {name} {
  set block  [ord::get_db_block]
  set buffer [$block findInst $name]
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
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
  return [$input getName]
}

extract
set misses [setup_misses]
puts "Setup misses before the ECO: [llength $misses]"
set buffers [removable_hold_buffers $misses $hold_floor]
puts "Hold buffers to take out: [llength $buffers] ([join $buffers {, }])"
if {[llength $buffers]} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/csc_top/route_layers.tcl
  global_route -start_incremental
  set before [placement_snapshot]
  set ::eco_nets {}
  foreach name $buffers {
    lappend ::eco_nets [remove_hold_buffer $name]
  }
  route_changes $before
  extract
}

# ============================================================================
# Hold at each corner's port references, and heavy clock leaf inputs
# ============================================================================
# With both corners loaded the port budgets count from one register, while
# sign-off, one corner a session, counts setup from the register nearest
# the slow corner's mean arrival and hold from the fast one's. The port
# delays are set again from those two registers, of clk and of clk_reg
# (after the first step of the routed top of 9c45f7c this read setup 8.8 ps
# and hold -0.9 ps, as the flow's one-corner reports did, where the two-corner
# timing had read -23.0 ps of hold). Hold is then repaired to 5 ps, since
# sign-off's own extraction read one memory link input 3.7 ps worse. A clock
# leaf buffer in a fence whose input slew passes 300 ps (sign-off's limit is
# 320 ps) becomes the next smaller buffer, which loads the long wire from its
# driver less.
proc heavy_leaf_inputs {limit} {
  set smaller {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]] || [$inst getGroup] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew ne "" && $slew > $limit && [dict exists $smaller [[$inst getMaster] getName]]} {
      lappend found $inst
      puts [format "Clock leaf %s: input slew %.1f ps" [$inst getName] $slew]
    }
  }
  return $found
}

# A clock leaf sink far from its leaf buffer gets a buffer of its own,
# halfway along the wire. The tree builder clusters the lookup ports' two
# flip-flops in their fence at the die's west edge with sinks about 100 um
# away, and the long wire gives the far end a slow clock edge: on the top
# of 6024473 sign-off read 70.9 ps of clock slew at TT against 60 ps at
# u_lookup0.open_q (1.6, 411.8 um), on clknet_leaf_15 whose BUFx12 stands
# at (17.1, 305.6 um); u_lookup3's pair, 95 um from its leaf buffer, passed.
# A BUFx4 beside the sinks cleared the slew but put 48 ps on their clock
# arrival (0.4877 ns at SS against a mean of 0.4398 ns, over the 5% port
# skew limit of 47.15 ps): the whole wire's delay stayed and the buffer's
# was added. Halfway, each half of the wire has about a quarter of the
# whole one's delay, which pays for the buffer. Sinks more than the given
# Manhattan distance from their leaf buffer's output are listed by leaf
# net; the partitions' clock pins are left out, since their latency is
# budgeted (specification, section 9.2).
proc far_clock_sinks {distance} {
  set block [ord::get_db_block]
  set limit [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set found {}
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} {
      lassign [[$driver getInst] getLocation] dx dy
    }
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [$inst getLocation] x y
      }
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d > $limit} {
        lappend far $iterm
        puts [format "Far clock sink %s/%s on %s: %.1f um from %s" [$inst getName] [[$iterm getMTerm] getName] \
                [$net getName] [expr {double($d) / [$block getDbUnitsPerMicron]}] [[$driver getInst] getName]]
      }
    }
    if {[llength $far]} {
      lappend found [list $net $far $dx $dy]
    }
  }
  return $found
}

# One BUFx8 for each leaf net's far sinks. It stands halfway along the
# longer leg of the wire from the leaf buffer to the sinks' centroid, in
# line with the sinks (the wire to a west-edge fence runs north-south in
# the channel beside the banks), and joins the fence that holds that point,
# if any. It is driven from the leaf buffer's input net, in the leaf
# buffer's place: driven from the leaf net it put u_lookup0.open_q at
# 479.3 ps at SS against a port-register mean of 431.5 ps, 0.7 ps over the
# port skew limit. The new net is a clock net.
# Far sinks outside every fence move beside their leaf buffer instead, and
# the routed ECO legalizes them and routes their nets again. On the top of
# 49207b0 the first stage of the register request synchronizer stood at the
# die's south edge, 163 um from its leaf buffer in the west channel, and the
# buffer's halfway point fell inside bank 3: legalized beside the sink, the
# buffer gave it 506.7 ps of clock arrival at SS, and the flat skew over the
# clk sinks read 128.0 ps against 100 ps.
proc far_sink_buffers {found} {
  set block [ord::get_db_block]
  set added 0
  foreach entry $found {
    lassign $entry net sinks dx dy
    set fenced 0
    foreach iterm $sinks {
      if {[[$iterm getInst] getGroup] ne "NULL"} {
        set fenced 1
      }
    }
    if {!$fenced} {
      foreach iterm $sinks {
        [$iterm getInst] setLocation $dx $dy
      }
      puts [format "Far clock sinks of %s: %d moved beside %s" [$net getName] [llength $sinks] \
              [[[$net getFirstOutput] getInst] getName]]
      continue
    }
    set pins {}
    set cx 0
    set cy 0
    foreach iterm $sinks {
      set inst [$iterm getInst]
      # Brackets in a register's name would read as a class in a pattern
      set name [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]
      lappend pins [get_pins $name]
      lassign [$inst getLocation] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr {$cx / [llength $sinks]}]
    set cy [expr {$cy / [llength $sinks]}]
    if {abs($cy - $dy) >= abs($cx - $dx)} {
      set bx $cx
      set by [expr {($cy + $dy) / 2}]
    } else {
      set bx [expr {($cx + $dx) / 2}]
      set by $cy
    }
    set group NULL
    foreach candidate [$block getGroups] {
      set region [$candidate getRegion]
      if {$region eq "NULL"} continue
      foreach box [$region getBoundaries] {
        if {$bx >= [$box xMin] && $bx < [$box xMax] && $by >= [$box yMin] && $by < [$box yMax]} {
          set group $candidate
        }
      }
    }
    set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins \
                  -buffer_name clkbuf_far -net_name clknet_far]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setLocation $bx $by
    # Its input takes the leaf buffer's input net, and the leaf net, which
    # lost its wire to the sinks, is routed again
    set leaf   [[$net getFirstOutput] getInst]
    set parent [[$leaf findITerm A] getNet]
    set input  [get_pins [get_full_name $buffer]/A]
    disconnect_pin [$net getName] $input
    connect_pin [$parent getName] $input
    lappend ::eco_nets [$net getName]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach iterm [$inst getITerms] {
      set new [$iterm getNet]
      if {$new ne "NULL" && [$new getSigType] ni {POWER GROUND}} {
        $new setSigType CLOCK
      }
    }
    puts [format "Far clock sinks of %s: %d on %s at (%.1f, %.1f) um in fence %s" [$net getName] [llength $sinks] \
            [$inst getName] [expr {double($bx) / [$block getDbUnitsPerMicron]}] [expr {double($by) / [$block getDbUnitsPerMicron]}] [expr {$group eq "NULL" ? "none" : [$group getName]}]]
    incr added
  }
  return $added
}

# A standard cell's input whose slew passes 300 ps at SS gets a stronger
# driver: the cell of the same kind and threshold with the next drive of at
# least two and a half times its own. Such inputs sit at the end of a long
# wire over a partition, where no repeater can stand (the port buffer
# output2236, 187 um north of its INVx4 driver, read 377.0 ps; an INVx6
# left 332.8 ps, and sign-off read 332.7 ps against 320 ps). The SRAMs'
# inputs are left out, since sign-off's electrical check did not flag them
# at up to 364.6 ps; the partitions' inputs are not. A hold buffer (HB)
# takes the larger HB of its threshold, which keeps its delay.
proc drive_strength {cell} {
  if {![regexp {x([0-9]+)(p([0-9]+))?f?_ASAP7} $cell -> whole - fraction]} {
    return 0
  }
  expr {$whole + ($fraction eq "" ? 0 : "0.$fraction")}
}

proc slow_inputs {limit} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if {[sta::is_clock $pin]} continue
    set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$load eq "NULL" || ([[$load getMaster] isBlock] && [[$load getMaster] getName] ni {csc_bank csc_dir})} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    dict set drivers [$inst getName] $inst
    puts [format "Slow input %s: %.1f ps from %s" [get_full_name $pin] $slew [$inst getName]]
  }
  return [dict values $drivers]
}

proc stronger_drivers {drivers} {
  set changed 0
  foreach inst $drivers {
    set cell [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(L|R|SL)$} $cell -> threshold
    set own [drive_strength $cell]
    set best ""
    set kinds [kind_cells $cell 0]
    if {[regexp {^HB([0-9])xp67_} $cell -> size]} {
      set kinds {}
      if {$size < 4} {
        set best HB4xp67_ASAP7_75t_$threshold
      }
    }
    foreach name $kinds {
      if {![string match *_ASAP7_75t_$threshold $name]} continue
      set drive [drive_strength $name]
      if {$drive >= 2.5 * $own && ($best eq "" || $drive < [drive_strength $best])} {
        set best $name
      }
    }
    if {$best eq ""} {
      puts "Slow input driver [$inst getName] ($cell): no stronger cell"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    puts "Slow input driver [$inst getName]: $cell to $best"
    incr changed
  }
  return $changed
}

# Both modes are read. Shift mode's mean clock arrival at FF lies earlier
# than function mode's (its registers are another set), so the port inputs
# keep less hold there: on the routed top with shift-mode margins of 8 ps
# and 5 ps here, sign-off read lk3_wdata[76] into bank 3 at -2.2 ps in
# function mode and -7.8 ps in shift mode (reference registers 5.5 ps
# apart) where the flow read +8.0 ps. Hold is repaired in function mode
# alone, whose setup it must keep (a shift-mode repair padded paths that
# function mode then missed by 263.8 ps), to 3 ps. The 12 ps kept before
# covered the router's own extraction, which read such paths up to 14 ps
# better than sign-off, where the parasitics now come from sign-off's
# extractor (route_extract.tcl). Ends that the repair leaves (RSZ-0064)
# get buffers at their pins, as in shift mode. Function mode's hold
# once counted from shift mode's earlier register: the flow then read -19.5
# ps where sign-off, from function mode's own, read +9.7 ps, and the 1,895
# buffers of that repair cost lk2_wdata[69] its setup.
# Shift mode then gets buffers of its own, to 20 ps, on the paths that only
# it times (the register block's flip-flops run on clk in shift mode: hold
# -4.1 ps on 8 of them after the function-mode repair alone), each at the
# endpoint's pin and only where function mode's setup slack there keeps
# 20 ps after 12 ps a buffer; hold repair in shift mode itself had taken
# function mode's setup to -41.6 ps.
proc read_mode_constraints {mode} {
  if {$mode eq "shift"} {
    set ::SIGNOFF_MODE shift
  } else {
    unset -nocomplain ::SIGNOFF_MODE
  }
  read_sdc $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
  }
  top_corner_references
}

# A buffer that the repair adds joins the fence of the cell that drives it,
# or else of a cell that it drives, so that it is legalized beside that
# cell, and the hold buffers behind a port join the fence beside the port
# (port_hold_fences.tcl), as at the clock tree stage. The route stages'
# hold buffers of the lookup ports otherwise stood in the channel 70 um
# from their pins, where HB1xp67 cells driving that wire read up to 560 ps
# of slew into bank 1 and cost 77 ps of setup. Buffers are taken in the
# order of their chains, so that each follows the cell that it joins.
proc fence_of {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock] && [[$driver getInst] getGroup] ne "NULL"} {
      return [$driver getInst]
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set other [$load getInst]
      if {$other ne $inst && ![[$other getMaster] isBlock] && [$other getGroup] ne "NULL"} {
        return $other
      }
    }
  }
  return NULL
}

proc fence_buffers {before} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [$inst getGroup] eq "NULL" &&
        [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend candidates $inst
    }
  }
  set joined 1
  set added 0
  while {$joined} {
    set joined 0
    set left {}
    foreach inst $candidates {
      set member [fence_of $inst]
      if {$member eq "NULL"} {
        lappend left $inst
        continue
      }
      [$member getGroup] addInst $inst
      incr added
      set joined 1
    }
    set candidates $left
  }
  puts "New buffers joined to a fence: $added"
  return $added
}

# A second round of hold buffers takes the misses that the new wires of the
# first leave (lk0_valid to u_lookup0.accepted_q read -5.4 ps in shift mode
# at FF after the first round's routing).
proc late_hold_misses {} {
  read_mode_constraints shift
  set misses [llength [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]]
  read_mode_constraints func
  incr misses [llength [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0]]
  return $misses
}

set hold_margin 3
# Buffers at the shift-mode hold misses' endpoints, in function mode's
# terms; about 10 ps each at FF. Every endpoint under the margin counts, and
# under the register block's margin where the path starts in the register
# block; an endpoint takes the larger count. A pin is kept as the timer's
# object, since its name holds brackets that a pattern would read as a
# class. An output port takes its buffers in front of its port buffer.
proc shift_hold_buffers {margin register_margin setup_floor {setup_cost 10.0}} {
  read_mode_constraints shift
  set needs [dict create]
  set queries [list $margin {}]
  set registers [get_pins -quiet -of_objects [get_cells -quiet u_registers.*] -filter "is_clock == 1"]
  if {![llength $registers]} {
    error "shift_hold_buffers: no clock pin in the register block (u_registers)"
  }
  lappend queries $register_margin $registers
  foreach {limit from} $queries {
    set args [list -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
    if {[llength $from]} {
      lappend args -from $from
    }
    foreach path [find_timing_paths {*}$args] {
      set count [expr {int(ceil(($limit - [$path slack]) / 10.0))}]
      set name [get_full_name [$path pin]]
      if {![dict exists $needs $name] || [lindex [dict get $needs $name] 1] < $count} {
        dict set needs $name [list [$path pin] $count [$path slack]]
      }
    }
  }
  read_mode_constraints func
  set added 0
  set skipped 0
  dict for {name need} $needs {
    lassign $need load count slack
    if {[get_property $load direction] eq "output"} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts [format "Shift-mode hold at %s: %.1f ps, left (no single port buffer)" $name $slack]
        incr skipped
        continue
      }
      set load [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if {[llength $load] != 1 || [get_property $load direction] ne "input"} {
      puts [format "Shift-mode hold at %s: %.1f ps, left (no input pin)" $name $slack]
      incr skipped
      continue
    }
    if {[[[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $load]]] isDoNotTouch]} {
      puts [format "Shift-mode hold at %s: %.1f ps, left (net without repeaters)" $name $slack]
      incr skipped
      continue
    }
    # An endpoint takes as many of its buffers as its function setup pays for
    set setup [get_property $load slack_max]
    set fit $count
    if {$setup < $setup_floor + $setup_cost * $count} {
      set fit [expr {int(floor(($setup - $setup_floor) / $setup_cost))}]
    }
    if {$fit < 1} {
      puts [format "Shift-mode hold at %s: %.1f ps, left (function setup %.1f ps)" $name $slack $setup]
      incr skipped
      continue
    }
    if {$fit < $count} {
      puts [format "Shift-mode hold at %s: %.1f ps, %d of %d buffers (function setup %.1f ps)" $name $slack $fit $count $setup]
      set count $fit
    }
    # A port buffer is dont_touch from placement on; it stays so
    set owner [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $load]]]
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name shift_hold -net_name shift_hold_net
      incr added
    }
    $owner setDoNotTouch $kept
  }
  puts "Shift-mode hold buffers: $added at [expr {[dict size $needs] - $skipped}] endpoints, $skipped endpoints left"
  return $added
}

# Shift mode keeps 2 ps, and 20 ps on paths that start in the register
# block. With sign-off's extractor (route_extract.tcl) this session reads
# what sign-off reads to about 0.1 ps (-2.6 ps against -2.5 ps on the path
# from the directory into u_hop), so 2 ps serve beside the 8 ps of hold
# uncertainty; with 5 ps the ECO took 1,049 shift-mode buffers. The flow reads both corners in one session, where the register
# block's clock in shift mode (clk through the clock mux) takes some of the
# slow corner's latency at FF too, so that its flip-flops launch late and
# hold from them reads better than it is: sign-off read -7.5 ps on 45 paths
# from u_registers into u_config where the flow read +4.9 ps. A path that
# ends there is read the other way, pessimistically. With 20 ps on every
# shift-mode path, the first two rounds found 1,000 endpoints each and took
# 4,024 buffers.
# Buffers at the function-mode hold misses that the repair leaves, in the
# same way
proc function_hold_buffers {margin setup_floor {setup_cost 10.0}} {
  read_mode_constraints func
  set added 0
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set load  [$path pin]
    set name  [get_full_name $load]
    set count [expr {int(ceil(($margin + 1.0 - [$path slack]) / 10.0))}]
    if {[get_property $load direction] ne "input" || [get_property $load slack_max] < $setup_floor + $setup_cost * $count} {
      puts [format "Function-mode hold at %s: %.1f ps, left" $name [$path slack]]
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load -buffer_name hold -net_name hold_net
      incr added
    }
  }
  puts "Function-mode hold buffers at pins: $added"
  return $added
}

set shift_margin 2
set register_shift_margin 20
read_mode_constraints shift
set shift_misses [concat \
  [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $shift_margin] \
  [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $register_shift_margin \
     -from [get_pins -of_objects [get_cells u_registers.*] -filter "is_clock == 1"]]]
read_mode_constraints func
set hold_misses [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
set leaves [heavy_leaf_inputs 300]
set slow_drivers [slow_inputs 300]
set far_sinks [far_clock_sinks 80]
puts "Hold endpoints under $hold_margin ps: [llength $hold_misses], under $shift_margin ps in shift mode or $register_shift_margin ps from the register block: [llength $shift_misses], heavy clock leaf inputs: [llength $leaves], drivers of slow inputs: [llength $slow_drivers], leaf nets with far sinks: [llength $far_sinks]"
if {[llength $hold_misses] || [llength $shift_misses] || [llength $leaves] || [llength $slow_drivers] || [llength $far_sinks]} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                     -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(FLOW_DIR)/csc_top/route_layers.tcl
  global_route -start_incremental
  set before [placement_snapshot]
  set ::eco_nets {}
  set smaller {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  foreach inst $leaves {
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller [[$inst getMaster] getName]]]
  }
  # Before hold repair, which then pads the paths that the new buffers'
  # delay changes
  far_sink_buffers $far_sinks
  set_propagated_clock [all_clocks]
  # Routing the new buffers' nets again cost lk2_wdata[69] into bank 2
  # 22 ps of setup (flow +5.0 ps, sign-off -16.9 ps), so hold repair keeps
  # 25 ps of setup
  repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -verbose
  for {set round 0} {$round < 5} {incr round} {
    if {[function_hold_buffers 0 60] == 0} break
  }
  # Each round reads shift mode again, with the buffers of the last round
  for {set round 0} {$round < 5} {incr round} {
    if {[shift_hold_buffers $shift_margin $register_shift_margin 20 12.0] == 0} break
  }
  read_mode_constraints func
  puts [format "Function mode after both repairs: setup %.1f ps, hold %.1f ps" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  set ::fence_regions [[ord::get_db_block] getRegions]
  port_hold_buffers_into_fences 0
  fence_buffers $before
  stronger_drivers [slow_inputs 300]
  route_changes $before
  extract
  heavy_leaf_inputs 300
  slow_inputs 300
  far_clock_sinks 80
}
# The late rounds repeat while misses remain. Shift-mode buffers, and the
# late rounds' function-mode buffers, need only keep 20 ps of function setup
# at 12 ps each (about a BUFx2's delay at SS); with 10 ps, sign-off read
# -0.1 ps of setup into u_config.cfg_inject_mask[0] after its buffer. On the top of 2322f38, with a
# 60 ps floor at 10 ps a buffer and one late round, 31 register block
# endpoints were left, u_registers.ctrl_written to u_config.lookup_open_q
# at -17.3 ps in shift mode (function setup 83.3 ps, three buffers wanted),
# and the late round's own routing left lk3_wdata[42] into bank 3 at -0.8 ps
# in function mode. Sign-off read 16 shift-mode misses at FF, down to -17.5
# ps, and that one. With the lower floor, endpoints whose function setup
# paid for fewer buffers than wanted were still left, and sign-off read
# u_config.cfg_inject_mask[12] and [9] at -3.5 ps and -2.4 ps (function
# setup 36.7 ps and 38.7 ps, three buffers wanted), so such an endpoint now
# takes as many as fit.
for {set round 0} {$round < 4} {incr round} {
  if {![late_hold_misses]} break
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]
  set ::eco_nets {}
  function_hold_buffers $hold_margin 20 12.0
  shift_hold_buffers $shift_margin $register_shift_margin 20 12.0
  read_mode_constraints func
  port_hold_buffers_into_fences 0
  fence_buffers $before
  stronger_drivers [slow_inputs 300]
  route_changes $before
  extract
  slow_inputs 300
}
# Setup misses that the route stages leave (the staging macros' reads into
# bank 0, -17.9 ps at SS on the top of bf1d86d, through an INVx2 driving the
# wire north over bank 1) are sized on their worst paths, hold keeping 3 ps,
# in up to four rounds, each routed and extracted again, since the new
# wires of a round read worse than its estimate (+1.0 ps estimated, -16.1 ps
# extracted in the first round there)
for {set round 0} {$round < 4} {incr round} {
  read_mode_constraints func
  if {![llength [setup_misses]]} break
  remove_fillers
  global_route -start_incremental
  set before [placement_snapshot]
  set ::eco_nets {}
  size_on_misses 3 0
  route_changes $before
  extract
}

foreach mode {shift func} {
  read_mode_constraints $mode
  puts [format "After the ECO in %s mode: setup %.1f ps, hold %.1f ps" $mode \
          [sta::worst_slack -max] [sta::worst_slack -min]]
}

puts [format "After the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
