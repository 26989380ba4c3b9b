# ============================================================================
# macros.tcl : top placement of the partitions and staging macros
# ============================================================================

# From north to south: bank 0, bank 1, the middle band, bank 2 and bank 3,
# with plain channels between them. Banks 2 and 3 are mirrored about the x
# axis, so every bank's south edge, which holds its pins to the directory
# and the staging buffer, faces the band. The directory stands in the band
# under the banks' directory pins, and the staging macros stand stacked at
# the band's east end, pins west towards the staging logic.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Offset in dbu that moves a coordinate onto the top's track grid of a layer
proc track_offset {layer_name coordinate axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set remainder [expr {($coordinate - $origin) % $step}]
  expr {$remainder <= $step / 2 ? -$remainder : $step - $remainder}
}

# Centre of an instance pin, in dbu
proc pin_centre {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "macros: [$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place, then move by the offsets that put a west pin on an M4 track and a
# south or north pin on an M5 track
proc place_on_tracks {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set loc [$inst getLocation]
  lassign [pin_centre $inst $::track_pin_y] - pin_y
  lassign [pin_centre $inst $::track_pin_x] pin_x -
  set dx [track_offset M5 $pin_x x]
  set dy [track_offset M4 $pin_y y]
  $inst setLocation [expr {[lindex $loc 0] + $dx}] [expr {[lindex $loc 1] + $dy}]
}

set margin       5.0
set bank_channel 5.0
set logic_row    12.0
set halo         2.0
set site_width   0.054

# ============================================================================
# Banks
# ============================================================================
set banks [instances_of csc_bank]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
lassign [size_of [instances_of csc_dir]] directory_width directory_height
set band_height [expr {$directory_height + 2 * $logic_row}]

set bank3_y  $margin
set bank2_y  [expr {$bank3_y + $bank_height + $bank_channel}]
set band_y   [expr {$bank2_y + $bank_height + $bank_channel}]
set bank1_y  [expr {$band_y + $band_height + $bank_channel}]
set bank0_y  [expr {$bank1_y + $bank_height + $bank_channel}]

set ::track_pin_y lk_valid
set ::track_pin_x clk
foreach inst $banks y [list $bank0_y $bank1_y $bank2_y $bank3_y] orientation {R0 R0 MX MX} {
  place_on_tracks $inst $margin $y $orientation
}

# ============================================================================
# Directory
# ============================================================================
# Centred under the span of the banks' directory pins, which run from the
# first configuration pin to the last directory-channel pin on each bank's
# south edge.
set bank_box  [[lindex $banks 1] getBBox]
set span_low  1e9
set span_high -1e9
foreach iterm [[lindex $banks 1] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {![regexp {^(cfg_|dreq_|dupd_|dch_valid|dch_ready|dch_type|dch_conn_id|dch_way)} $name]} {
    continue
  }
  lassign [pin_centre [lindex $banks 1] $name] x -
  set span_low  [expr {min($span_low, $x)}]
  set span_high [expr {max($span_high, $x)}]
}
set directory   [instances_of csc_dir]
set directory_x [expr {($span_low + $span_high) / 2.0 / $dbu - $directory_width / 2}]
set directory_y [expr {$band_y + $logic_row}]
place_macro -macro_name [$directory getName] -location [list $directory_x $directory_y] -orientation R0
lassign [pin_centre $directory clk] pin_x -
$directory setLocation [expr {[lindex [$directory getLocation] 0] + [track_offset M5 $pin_x x]}] \
  [lindex [$directory getLocation] 1]
puts [format "Directory at x %.2f, under bank pins from %.2f to %.2f" \
        [expr {[lindex [$directory getLocation] 0] / double($dbu)}] \
        [expr {$span_low / double($dbu)}] [expr {$span_high / double($dbu)}]]

# ============================================================================
# Staging macros
# ============================================================================
# Stacked at the band's east end, in name order from the south, inside the
# bank row's east edge so that the east strip runs past them.
set staging [instances_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected two staging macros, found [llength $staging]"
}
lassign [size_of [lindex $staging 0]] staging_width staging_height
set bank_east [expr {[$bank_box xMax] / double($dbu)}]
set staging_x [expr {floor(($bank_east - $halo - $staging_width) / $site_width) * $site_width}]
set middle_y  [expr {$band_y + $band_height / 2}]
set south_y   [expr {floor(($middle_y - $staging_height - 0.135) / 0.27) * 0.27}]
set north_y   [expr {$south_y + $staging_height + 0.27}]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $staging_x $south_y] -orientation R0
place_macro -macro_name [[lindex $staging 1] getName] -location [list $staging_x $north_y] -orientation R0

foreach inst [concat $banks $directory $staging] {
  $inst setPlacementStatus FIRM
}
