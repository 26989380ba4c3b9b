# ============================================================================
# route.mk : stage bank clock tree, routing and finish settings
# ============================================================================

include $(PROJECT_ROOT)/flow/csc_bank/config.mk

# The platform resets the list after this file; keep the bank's own, which
# holds the flip-flops on LVT so that every clock pin sees one library.
override export DONT_USE_CELLS := $(DONT_USE_CELLS)

# ============================================================================
# Corners
# ============================================================================
# Setup is repaired at SS and hold at SS and FF. The SRAMs have a typical view
# only, which stands in both corners.
export CORNERS                      = slow fast
export SLOW_LIB_FILES               = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES               = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold keeps 10 ps at both corners, in function mode and on the scan chains.
# 20 ps took 6.5% of the cell area in hold buffers, most of it on the
# chains, and left the worst port hold no better.
export HOLD_SLACK_MARGIN            = 10
export SCAN_HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN           = 0
export TNS_END_PERCENT              = 100

# ============================================================================
# Clock tree
# ============================================================================
# Routed, a tree with BUFx6f at its root reached the sinks 231 to 271 ps
# after the clock pin at SS, against the budget of 280 +/- 10 ps; one BUFx4
# at the pin adds 20 ps to all of them (cts_repair.tcl). Without wide-spaced
# trunks the spread at global route fell from 48 to 39 ps, since the trunks
# that cross the SRAMs share M6 with the busiest signal tracks. Repeaters
# every 40 um on the trunks left the spread as it was and added 70 ps.
export CLOCK_WIRE_LAYER             = M5
export CLOCK_PORT                   = clk
export CLOCK_ROOT_DELAY             = BUFx4_ASAP7_75t_L
export CLOCK_MAX_SKEW               = 20
export CLOCK_MAX_SLEW               = 60
export CTS_ARGS                     = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                      -root_buf BUFx6f_ASAP7_75t_L \
                                      -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW) \
                                      -apply_ndr none
export PRE_CTS_TCL                  = $(FLOW_DIR)/cts_sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING       = 1
export POST_CTS_TCL                 = $(FLOW_DIR)/cts_repair.tcl

# ============================================================================
# Global and detailed routing
# ============================================================================
export MIN_CLK_ROUTING_LAYER        = M4
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# ============================================================================
# Finish
# ============================================================================
# The platform has no metal fill rules; filler and decap cells close the rows.
export USE_FILL                     = 0

# The SRAMs are abstracts with no layout of their own
export GDS_ALLOW_EMPTY              = fakeram_.*
