# ============================================================================
# route_extract.tcl : top parasitics, extracted from the routed DEF
# ============================================================================

# The router's own extraction gave the top's clock tree up to 7 ps less
# delay a stage than OpenROAD's, which sign-off uses (clock_hub 61.0 ps
# against 68.2 ps at FF, late), so that a path from the directory into
# u_hop held by +12.1 ps in the flow and missed by 2.6 ps with sign-off's
# parasitics in the same timer (a top layout on the router settings of
# commit 0d04079). The top is extracted here, from its DEF, with the
# platform's via resistances, and the routed ECO and the final report read
# this SPEF.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] route_cut_resistance.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
