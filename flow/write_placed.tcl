# ============================================================================
# write_placed.tcl : placed design as DEF and Verilog
# ============================================================================

read_db $::env(PLACED_ODB)

write_def     $::env(PLACED_OUT).def
write_verilog $::env(PLACED_OUT).v
