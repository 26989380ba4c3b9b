# ============================================================================
# eco_slack.tcl : routed threshold swaps on the last slack misses
# ============================================================================

# Sign-off times each corner in a session of its own, and the port budgets
# then count from the register nearest the mean clock arrival at that corner
# alone. With both corners loaded, as here, another register is chosen and
# the port paths read up to 11 ps away from sign-off. Every slack that this
# ECO decides on therefore comes from a session of one corner
# (eco_corner.tcl). Threshold swaps change no wire, since the three
# libraries share every cell's outline and pins. Hold keeps 3 ps at FF, and
# setup as much at SS. The flow sources this
# file inside a procedure, so the settings are global.
global setup_margin hold_margin work spef
set setup_margin 3
set hold_margin  3
set rounds       4

set work $::env(RESULTS_DIR)/eco
file mkdir $work

# Routed parasitics
# The router's own extraction merges wire segments otherwise than
# OpenROAD's, which sign-off runs, and read a lookup input with a long wire
# 10 ps faster (lk_wdata[107] to l0[112]). The ECO times the parasitics that
# OpenROAD extracts from the routed DEF, with the platform's via resistances
# (eco_extract.tcl). Threshold swaps change no wire, so one extraction
# serves every round.
set spef $work/routed.spef
write_def $work/routed.def
set ::env(ECO_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(ECO_DEF)  $work/routed.def
set ::env(ECO_SPEF) $spef
exec openroad -no_init -threads $::env(NUM_CORES) -exit $::env(FLOW_DIR)/csc_bank/eco_extract.tcl \
  > $work/extract.log 2>@1

# Misses and trials of both corners, with the swaps so far applied
proc corner_sessions {name swaps candidates} {
  global work spef setup_margin hold_margin
  set swaps_file      $work/$name.swaps.tcl
  set candidates_file $work/$name.candidates.tcl
  set file [open $swaps_file w];      puts $file [list list {*}$swaps];      close $file
  set file [open $candidates_file w]; puts $file [list list {*}$candidates]; close $file

  set lines {}
  foreach corner {slow fast} {
    set ::env(ECO_CORNER)        $corner
    set ::env(ECO_ODB)           $::env(RESULTS_DIR)/5_route.odb
    set ::env(ECO_SPEF)          $spef
    set ::env(ECO_SWAPS)         $swaps_file
    set ::env(ECO_CANDIDATES)    $candidates_file
    set ::env(ECO_OUT)           $work/$name.$corner.txt
    set ::env(ECO_SETUP_MARGIN)  $setup_margin
    set ::env(ECO_HOLD_MARGIN)   $hold_margin
    exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit \
      $::env(FLOW_DIR)/csc_bank/eco_corner.tcl > $work/$name.$corner.log 2>@1
    set file [open $work/$name.$corner.txt]
    lappend lines {*}[split [string trim [read $file]] "\n"]
    close $file
  }
  return $lines
}

proc report_lines {round lines} {
  foreach line $lines {
    switch [lindex $line 0] {
      worst {
        lassign $line - corner setup hold
        puts [format "Round %d, %s: setup %.1f ps, hold %.1f ps" $round $corner $setup $hold]
      }
      miss {
        lassign $line - corner check pin slack
        puts [format "  %s %s %.1f ps at %s" $corner [dict get {max setup min hold} $check] $slack $pin]
      }
    }
  }
}

# ============================================================================
# Rounds of swaps
# ============================================================================
# A setup miss takes, on its worst path, the one swap that gains most at its
# corner while hold behind the cell keeps the margin at both corners, and a
# hold miss likewise with setup. Each round adds at most one swap a path.
set swaps [dict create]
set lines [corner_sessions round0 {} {}]
report_lines 0 $lines

for {set round 1} {$round <= $rounds} {incr round} {
  set misses     [lsearch -all -inline -index 0 $lines miss]
  set candidates {}
  foreach miss $misses {
    foreach name [lindex $miss 5] {
      if {$name ni $candidates && ![dict exists $swaps $name]} {
        lappend candidates $name
      }
    }
  }
  if {![llength $misses] || ![llength $candidates]} break

  # Trials
  set trials [dict create]
  foreach line [corner_sessions trial$round $swaps $candidates] {
    if {[lindex $line 0] ne "trial"} continue
    lassign $line - corner name cell setup hold
    dict set trials $name $cell $corner [list $setup $hold]
  }

  # Choice
  # Flip-flops stay LVT, so that every clock pin sees one library, unless no
  # logic cell on the path has a swap left.
  set added 0
  foreach miss $misses {
    lassign $miss - miss_corner check pin slack cells
    set logic {}
    set flops {}
    foreach name $cells {
      if {[string match SDF* [get_property [get_cells $name] ref_name]]} {
        lappend flops $name
      } else {
        lappend logic $name
      }
    }
    set best {}
    set best_gain 0
    foreach name [concat $logic $flops] {
      if {[llength $best] && $name in $flops} break
      if {[dict exists $swaps $name] || ![dict exists $trials $name]} continue
      set original [get_property [get_cells $name] ref_name]
      set base [dict get $trials $name $original]
      dict for {cell by_corner} [dict get $trials $name] {
        if {$cell eq $original || [dict size $by_corner] < 2} continue
        set fits 1
        foreach corner {slow fast} {
          lassign [dict get $base $corner] base_setup base_hold
          lassign [dict get $by_corner $corner] setup hold
          if {$check eq "max" && $hold < min($hold_margin, $base_hold)} { set fits 0 }
          if {$check eq "min" && $setup < min($setup_margin, $base_setup)} { set fits 0 }
        }
        if {!$fits} continue
        set index [expr {$check eq "max" ? 0 : 1}]
        set gain [expr {[lindex [dict get $by_corner $miss_corner] $index] - [lindex [dict get $base $miss_corner] $index]}]
        if {$gain > $best_gain} {
          set best      [list $name $cell]
          set best_gain $gain
        }
      }
    }
    if {[llength $best] && ![dict exists $swaps [lindex $best 0]]} {
      lassign $best name cell
      dict set swaps $name $cell
      puts [format "  %s: %s to %s for %s (%.1f ps)" $name [get_property [get_cells $name] ref_name] $cell $pin $best_gain]
      incr added
    }
  }
  if {!$added} break

  set lines [corner_sessions round$round $swaps {}]
  report_lines $round $lines
}

# ============================================================================
# Swaps into the database
# ============================================================================
set block [ord::get_db_block]
dict for {name cell} $swaps {
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $cell
  $inst setDoNotTouch $kept
}
puts "Threshold swaps: [dict size $swaps]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
