# ============================================================================
# fences.tcl : top port-register fences beside their pins
# ============================================================================

# The port registers of the fill link, the responses and the lookup gates
# are fenced beside their pins. Port buffers are off, so the gates between a
# pin and its register (the inverter after an SDFH, the load mux of the fill
# port register) and the gates that feed only fenced registers join the
# fence too, since nothing else may be placed inside.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Region of one or more boxes and its group, filled from instance patterns
# and the gates on the nets of the matching ports
proc port_fence {name box patterns ports} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  if {[llength [lindex $box 0]] == 1} {
    set box [list $box]
  }
  set region_area 0.0
  foreach part $box {
    lassign $part x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set region_area [expr {$region_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]

  set members 0
  foreach pattern $patterns {
    set matched 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr matched
      }
    }
    if {$matched == 0} {
      error "fence $name: no instance matches $pattern"
    }
    incr members $matched
  }

  set gates 0
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
        continue
      }
      $group addInst $inst
      incr gates
    }
  }

  # The gate that drives a fenced flip-flop's D pin joins as well when it
  # feeds nothing outside the fence, such as the AND of a synchronous reset
  set members_now [$group getInsts]
  foreach inst $members_now {
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL"} {
      continue
    }
    set net    [$data_pin getNet]
    set driver ""
    set inside 1
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $other
      } elseif {[$other getGroup] eq "NULL" || [[$other getGroup] getName] ne $name} {
        set inside 0
      }
    }
    if {$driver eq "" || !$inside || [llength [$net getBTerms]] > 0} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isBlock] || [$driver getGroup] ne "NULL" ||
        [string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} {
      continue
    }
    $group addInst $driver
    incr gates
  }

  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "Fence %-16s %4d cells and %3d gates, %6.1f um2 in %6.1f um2 (%.0f%%)" \
          $name $members $gates $area $region_area [expr {100.0 * $area / $region_area}]]
  return $area
}

set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# ============================================================================
# Responses
# ============================================================================
# Each bank's response registers sit in the east strip at the bank's height,
# beside its pins. Outputs have 490 ps left after the outside budget.
proc bank_box {stage} {
  set box [[[ord::get_db_block] findInst u_bank$stage] getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set strip_x [expr {[lindex [bank_box 0] 2] + 2.0}]
set strip   {}
foreach stage {0 1 2 3} {
  lassign [bank_box $stage] - low - high
  lappend strip [list $strip_x $low $core_ux $high]
}
port_fence response_strip $strip u_response.* rsp*

# ============================================================================
# Fill link
# ============================================================================
# The port register takes the pins on the west edge beside the middle band,
# with 423 ps left after the outside budget. The fence is as high as the
# band and as wide as the port register needs at half density.
set band_low     [expr {[lindex [bank_box 2] 3] + 2.0}]
set band_high    [expr {[lindex [bank_box 1] 1] - 2.0}]
set fill_density 0.5
set fill_width   16.0
set fill_area [port_fence fill_port [list $core_lx $band_low [expr {$core_lx + $fill_width}] $band_high] \
  {u_fill.port_* u_fill.ready_q*} fill_*]
if {$fill_area > $fill_density * $fill_width * ($band_high - $band_low)} {
  error [format "fence fill_port: %.1f um2 of cells exceeds %.0f%% of the fence" $fill_area [expr {100 * $fill_density}]]
}

# ============================================================================
# Reset synchronizers
# ============================================================================
# Both resets enter at the middle of the south edge, and their assertion is
# bounded to one core cycle up to each synchronizer's first stage. The
# fence fills the rows between the die edge and bank 3's halo.
set reset_pin [[$block findBTerm rst_n] getBBox]
set reset_x   [microns [$reset_pin xMin]]
set reset_top [expr {[lindex [bank_box 3] 1] - 2.0}]
port_fence reset_synchronizers \
  [list [expr {$reset_x - 10.0}] $core_ly [expr {$reset_x + 10.0}] $reset_top] \
  {u_reset.u_core_reset_sync.* u_reset.u_register_reset_sync.*} {rst_n s_axi_aresetn}

# ============================================================================
# Lookup gates
# ============================================================================
# Each port's open flag and gates sit in the strip between the west edge
# and its bank.
foreach stage {0 1 2 3} {
  lassign [bank_box $stage] bank_x low - high
  port_fence lookup$stage [list $core_lx $low [expr {$bank_x - 2.0}] $high] u_lookup$stage.* lk${stage}_*
}


# ============================================================================
# Register block
# ============================================================================
# The AXI wires run on M7 over banks 0 and 1 to the register block, which
# stands beside the directory's west edge at the band's middle. Left free,
# its registers followed the pins along the north edge and the channels,
# over about 100 x 220 um, and their clk_reg clock came up to 530 ps at SS,
# 142 ps after the earliest clk sinks. The fence holds them in 26 x 16 um,
# at about 40% density.
set directory      [[$block findInst u_dir] getBBox]
set register_right [expr {[microns [$directory xMin]] - 2.0}]
set band_middle    [expr {([microns [$directory yMin]] + [microns [$directory yMax]]) / 2}]
port_fence register_block \
  [list [expr {$register_right - 26.0}] [expr {$band_middle - 8.0}] $register_right [expr {$band_middle + 8.0}]] \
  u_registers.* {s_axi_araddr* s_axi_arvalid s_axi_arready s_axi_aw* s_axi_w* s_axi_b* s_axi_r*}

# ============================================================================
# Clock divider
# ============================================================================
# The divider and the clock mux stand beside the clock hub, which the tree
# step puts 6 um under the directory's middle, so that the divider can be
# clocked from the trunk's end and clk_reg sinks come with the clk sinks.
# Where placement left them, 240 um from the hub, clk_reg came 141 ps after
# clk; moved there after placement, their unnamed gates stayed behind and
# the divider's output took 320 ps.
set hub_x     [microns [expr {([$directory xMin] + [$directory xMax]) / 2}]]
set hub_y     [expr {[microns [$directory yMin]] - 6.0}]
port_fence clock_divider \
  [list [expr {$hub_x + 3.0}] [expr {$hub_y - 5.0}] [expr {$hub_x + 15.0}] [expr {$hub_y + 4.0}]] \
  {u_clock_divider.* u_clock_mux.*} {}
