# ============================================================================
# router_top.tcl : laypnr settings of the top's clock tree and route stages
# ============================================================================

# laypnr's repairs also buffer against crosstalk, which no limit of the
# specification or of sign-off asks for. On the top, whose nets run over
# the hardened partitions, global routing's repair_design found 14,430 nets
# "into or over blocks that need sharper edges" (RSZ-9972) and 4,332 long
# wires, and inserted 19,620 buffers: the bank 2 write-back data ran through
# 18 BUFx3 a net 17 um apart, 785 ps for 300 um (route record of the top,
# commit 998ce0b). set_signoff_parts -noise_cures 0 ends those cures, and
# with them the cures of resets and block inputs that need no aim.
set_signoff_parts -noise_cures 0

# Estimates from the platform's layer resistances put the top's clock
# leaves about 50 ps later at FF than the extracted routing
# (u_response.rsp_data[212]: 403.0 ps at global route against 349.3 ps
# routed), while a partition's clock pin moved by 21 ps, so hold repair
# after global routing padded paths that the routed layout does not miss.
# With the extraction rules the tree stage and global routing estimate what
# extraction will give (361.7 ps there).
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# laypnr's hold repair also pads ends that already meet the hold margin, to
# keep slack in hand: at global routing of the top it found 103 ends under
# 10 ps and inserted 2,312 buffers, against 41 with -hold_missed_only, both
# ending at 10.0 ps. Every hold repair of the top's stages, the stock
# flow's included, gets that option; the routed ECO then repairs the ends
# that extraction reads under its margins.
if {[info commands repair_timing_with_reserve] eq ""} {
  rename repair_timing repair_timing_with_reserve
  proc repair_timing {args} {
    if {"-recover_power" ni $args && ("-hold" in $args || "-setup" ni $args)} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list repair_timing_with_reserve {*}$args]
  }
}
