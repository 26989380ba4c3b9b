# ============================================================================
# macros.tcl : top placement of the partitions and staging macros
# ============================================================================

# Banks stack north to south in stage order (bank 0 north), 5 um from the
# west edge with 5 um channels between them. The directory sits at
# mid-height east of the 30 um vertical channel. The staging macros stand
# upright and stacked just north of the directory, pins east towards a 10 um
# logic channel beside the memory link pins. Their read data goes straight to
# every bank's FILL input, and from the die's north edge it missed the
# southern bank by up to 54.5 ps at placement. The 12 um channel below them
# carries the responses of banks 0 and 1 around the directory.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_uy    [expr {[$core yMax] / double($dbu)}]

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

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

set margin           5.0
set bank_channel     5.0
# The vertical channel takes every net between the banks' east pins and
# the directory's west pins, all on M4, north or south on M3, M5 and M7: 2,635
# nets beside bank 0 against 986 tracks in 10 um, so it is 30 um wide.
set vertical_channel 30.0
set east_strip       13.0
set logic_channel    10.0
set staging_channel  12.0
set site_width       0.054
set row_height       0.27

# Banks, u_bank0 to u_bank3 from north to south
set banks [instances_of csc_bank]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
foreach inst $banks stage {0 1 2 3} {
  set y [snap_down [expr {$margin + (3 - $stage) * ($bank_height + $bank_channel)}] $row_height]
  place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation R0
}

# Directory, at mid-height east of the vertical channel
set directory [instances_of csc_dir]
if {[llength $directory] != 1} {
  error "expected one directory, found [llength $directory]"
}
lassign [size_of $directory] directory_width directory_height
set directory_x [snap_down [expr {$margin + $bank_width + $vertical_channel}] $site_width]
set directory_y [snap_down [expr {($die_height - $directory_height) / 2}] $row_height]
place_macro -macro_name [$directory getName] -location [list $directory_x $directory_y] -orientation R0

# Staging macros in name order, the first to the south, pins east
set staging [instances_of fakeram7_64x256]
if {[llength $staging] != 2} {
  error "expected two staging macros, found [llength $staging]"
}
lassign [size_of [lindex $staging 0]] staging_width staging_height
set staging_x [snap_down [expr {$die_width - $east_strip - $logic_channel - $staging_width}] $site_width]
set south_y   [snap_down [expr {$directory_y + $directory_height + $staging_channel}] $row_height]
set north_y   [snap_down [expr {$south_y + $staging_height + $row_height}] $row_height]
place_macro -macro_name [[lindex $staging 0] getName] -location [list $staging_x $south_y] -orientation MY
place_macro -macro_name [[lindex $staging 1] getName] -location [list $staging_x $north_y] -orientation MY

foreach inst [concat $banks $directory $staging] {
  $inst setPlacementStatus FIRM
}
