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

# Hold keeps 15 ps in function mode at both corners, 5 ps more than the
# port budgets need, since flat timing across the levels reads hold inside a
# partition 4 to 6 ps worse. The scan chains keep 10 ps: 20 ps took 6.5% of
# the cell area in hold buffers, most of it on the chains.
export HOLD_SLACK_MARGIN            = 15
export SCAN_HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN           = 0
export TNS_END_PERCENT              = 100

# ============================================================================
# Clock tree
# ============================================================================
# No delay at the clock pin: the top's trunk reaches the middle band, and
# the bank's internal latency sets how early the top must clock its pin. With
# one BUFx4 at the pin for the first budget, the internal latency read
# 255 ps, and the top clocked every sink late to meet it. The latency at
# global route read 30 ps higher than routed. Without wide-spaced trunks the spread at
# global route fell from 48 to 39 ps, since the trunks share M6 with the
# busiest signal tracks.
export CLOCK_WIRE_LAYER             = M5
export CLOCK_PORT                   = clk
export CLOCK_ROOT_DELAY             =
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

# Hold is repaired again on the extracted routes, with 5 ps in hand
export POST_DETAIL_ROUTE_TCL        = $(FLOW_DIR)/route_hold.tcl
export ROUTED_HOLD_SLACK_MARGIN     = 5

# ============================================================================
# Finish
# ============================================================================
# The platform has no metal fill rules; filler and decap cells close the rows.
export USE_FILL                     = 0

# The fill step only copies the routed database, and carries the routed ECO
export POST_DENSITY_FILL_TCL        = $(FLOW_DIR)/csc_bank/eco_slack.tcl

# The SRAMs are abstracts with no layout of their own
export GDS_ALLOW_EMPTY              = fakeram_.*
