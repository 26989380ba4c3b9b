# ============================================================================
# write_top_abstract.tcl : routed top as a LEF and a timing view
# ============================================================================

set corner  [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}

# The staging SRAMs have a typical view only, which stands in at every corner
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $::env(BANK_VIEWS)/csc_bank_$::env(VIEW_CORNER).lib
read_liberty $::env(DIR_VIEWS)/csc_dir_$::env(VIEW_CORNER).lib

read_db   $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Supply pins
# ============================================================================
# The top's database has no supply terminals. Its M8 and M9 straps become the
# pins and are then taken off the wiring, so that the abstract obstructs only
# M1 to M7. The session never writes the database back.
set block      [ord::get_db_block]
set pin_layers {M8 M9}
foreach {net_name signal_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set terminal [odb::dbBTerm_create $net $net_name]
  $terminal setIoType INOUT
  $terminal setSigType $signal_type
  set pin [odb::dbBPin_create $terminal]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni $pin_layers} continue
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getName] in $pin_layers} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# ============================================================================
# Views
# ============================================================================
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

puts [format "mean clk arrival (ps): %.1f" [mean_clock_arrival clk]]
report_clock_latency -digits 1
