# ============================================================================
# pdn.tcl : top supply grid, M1 rails to the M8 and M9 mesh
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard-cell grid and mesh
# ============================================================================
# M7 straps run over the partitions and take their M6 supply pins; the M8
# and M9 mesh above carries the current from the bumps. The cut pitches
# keep the V6 and V8 arrays within the spacing rules.
define_pdn_grid -name core -voltage_domains CORE

# The M9 straps, which take the bumps, lie symmetric across the core, so
# that each rail has a strap as near the east edge as the west one and a
# bump within half a pitch of every die corner. From a fixed offset of 5 um
# the last VSS strap ended 19.05 um from the east edge.
set core        [[ord::get_db_block] getCoreArea]
set core_width  [expr {([$core xMax] - [$core xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_span   [expr {1.6 + 1.0}]
set strap_count [expr {int(floor(($core_width - $pair_span - 4.0) / 21.6)) + 1}]
set mesh_offset [expr {($core_width - $pair_span - ($strap_count - 1) * 21.6) / 2}]
puts [format "M9 straps: %d pairs from %.3f um into the core" $strap_count $mesh_offset]

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -pitch 5.4   -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4   -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8  -offset 2.0   -spacing 0.192
add_pdn_stripe -grid core -layer M8 -width 1.6   -pitch 21.6  -offset 5.0   -spacing 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -pitch 21.6  -offset $mesh_offset -spacing 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================
# Only the connection from the top's M7 straps down to each partition's M6
# supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {csc_bank csc_dir} -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Staging SRAMs
# ============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.7 -offset 1.0 -spacing 0.072

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
