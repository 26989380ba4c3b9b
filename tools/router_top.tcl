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
