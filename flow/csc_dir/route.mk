# ============================================================================
# route.mk : directory clock tree, routing and finish settings
# ============================================================================

include $(PROJECT_ROOT)/flow/csc_dir/config.mk

# ============================================================================
# Corners
# ============================================================================
# Setup is repaired at SS and hold at SS and FF. The SRAMs have a typical
# view only, which stands in both corners.
export CORNERS                      = slow fast
export SLOW_LIB_FILES               = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES               = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Hold keeps 6 ps at both corners, which covers the 4 to 6 ps that flat
# timing with the top takes off hold inside a block. Shift mode pads the same
# port inputs, so it keeps the same margin, and so do the sizing hooks.
export HOLD_SLACK_MARGIN            = 6
export SCAN_HOLD_SLACK_MARGIN       = 6
export PORT_HOLD_MARGIN             = $(HOLD_SLACK_MARGIN)
export SETUP_SLACK_MARGIN           = 0
export TNS_END_PERCENT              = 100

# ============================================================================
# Clock tree
# ============================================================================
# No delay at the clock pin. Four RVT buffers there had met the first
# budget's 280 ps, and with them the internal latency read 306 ps, which the
# top could only meet by clocking every other sink about 150 ps late.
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
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/csc_dir/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL        = $(FLOW_DIR)/csc_dir/grt_sizing.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# ============================================================================
# Finish
# ============================================================================
# The platform has no metal fill rules; filler and decap cells close the rows.
# The fill step, which then only copies the routed database, carries the
# routed ECO on the last port misses.
export USE_FILL                     = 0
export POST_DENSITY_FILL_TCL        = $(FLOW_DIR)/csc_dir/eco_ports.tcl

# The SRAMs are abstracts with no layout of their own
export GDS_ALLOW_EMPTY              = fakeram_.*
