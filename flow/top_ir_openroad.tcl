# ============================================================================
# top_ir_openroad.tcl : the top's drop check in OpenROAD's solver
# ============================================================================

# Solves the scratch layout of flow/top_ir.tcl again, from its DEF and LEF,
# with the same powers and sources, in the OpenROAD that sign-off runs.

set out_dir $::env(TOP_IR_OUT)
source $out_dir/inputs.tcl

# The first file holds the technology, each later one a library
read_lef $out_dir/scratch.lef
foreach lef [lsort -dictionary [glob -nocomplain $out_dir/scratch_*.lef]] {
  read_lef $lef
}
read_def $out_dir/scratch.def
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ============================================================================
# Layer resistance
# ============================================================================
source [file join [file dirname [info script]] top_ir_layers.tcl]

# ============================================================================
# Power
# ============================================================================
# Each rail's loads carry the partitions' whole power, so the totals are
# counted a rail
set total {VDD 0.0 VSS 0.0}
set count 0
set handle [open $out_dir/power.txt]
while {[gets $handle line] >= 0} {
  lassign $line name power
  # The power list names instances without the layout's escapes, which the
  # DEF keeps
  if {[$block findInst $name] eq "NULL"} {
    set name [string map {"\[" "\\\[" "\]" "\\\]"} $name]
  }
  if {[$block findInst $name] eq "NULL"} {
    puts "top-ir: $name of the power list is not in the scratch layout"
    exit 1
  }
  set_pdnsim_inst_power -inst $name -power $power
  foreach net_name {VDD VSS} {
    if {![string match top_ir_load_* $name] || [string match *_${net_name}_* $name]} {
      dict set total $net_name [expr {[dict get $total $net_name] + $power}]
    }
  }
  incr count
}
close $handle
puts "top-ir openroad power: $count instances, [format %.3f [expr {[dict get $total VDD] * 1000}]] mW on VDD,\
  [format %.3f [expr {[dict get $total VSS] * 1000}]] mW on VSS"

# ============================================================================
# Solution
# ============================================================================
file mkdir $out_dir/openroad
foreach {net_name volts} [list VDD $supply_voltage VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  if {![check_power_grid -net $net_name -dont_require_terminals]} {
    puts "top-ir: $net_name has shapes that no wire or via joins"
    exit 1
  }
  analyze_power_grid -net $net_name -vsrc $out_dir/$net_name.vsrc \
    -voltage_file $out_dir/openroad/$net_name.voltage.csv
}
puts "top-ir openroad solved"
