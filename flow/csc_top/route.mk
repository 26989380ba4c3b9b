# ============================================================================
# route.mk : top clock tree, routing and finish settings
# ============================================================================

include $(PROJECT_ROOT)/flow/csc_top/config.mk

# The route stages get no views folder from make. The timing views are the
# copies that the route rules make, with the partitions' clock pin loads.
export BLOCK_VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views
ROUTE_VIEWS_DIR         = $(PROJECT_ROOT)/build/flow/csc_top/route/views

# ============================================================================
# Corners
# ============================================================================
# Setup is repaired at SS and hold at SS and FF. Each partition comes in by
# its own view of the corner, and the staging SRAMs by their typical view,
# their only one, in both.
STAGING_LIB                         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export CORNERS                      = slow fast
export SLOW_LIB_FILES               = $(WC_NLDM_LIB_FILES) $(STAGING_LIB) \
                                      $(ROUTE_VIEWS_DIR)/csc_bank_slow.lib $(ROUTE_VIEWS_DIR)/csc_dir_slow.lib
export FAST_LIB_FILES               = $(BC_NLDM_LIB_FILES) $(STAGING_LIB) \
                                      $(ROUTE_VIEWS_DIR)/csc_bank_fast.lib $(ROUTE_VIEWS_DIR)/csc_dir_fast.lib

# Hold is repaired on estimated wires at the tree stage and after global
# routing with 4 ps beyond the 8 ps of hold uncertainty, and the routed ECO
# repairs what the extracted layout still misses. The first pass kept 30 ps
# in shift mode, because sign-off read the lookup inputs of bank 0 at -11.2
# ps where their hold buffers stood up to 40 um from the pins; they now join
# the fence beside their pin. With the estimates taken from the extraction
# rules, margins of 10 ps and 8 ps left the routed top's hold buffers at
# 11.55% of its cell area, against the specification's 10%.
export HOLD_SLACK_MARGIN            = 4
export SCAN_HOLD_SLACK_MARGIN       = 4
export SETUP_SLACK_MARGIN           = 0
export TNS_END_PERCENT              = 100

# ============================================================================
# Clock tree
# ============================================================================
# A root buffer at the clock pin drives an M7 trunk to a hub buffer in the
# middle band, and the tree builder works from the hub. It balances the
# partition clock pins against the top's own flip-flops by the internal
# latency in the partitions' views. The hooks then hang the staging SRAMs on
# the register tree and give the divider a branch of its own. SLVT buffers
# took the mean clk arrival from 588 to 526 ps at SS on the first
# arrangement, where LVT buffers left it near the limit of 595 ps.
export CLOCK_WIRE_LAYER             = M5
export CLOCK_PORT                   = clk
export CLOCK_TRUNK_CELL             = BUFx16f_ASAP7_75t_SL
export CLOCK_MAX_SKEW               = 20
export CLOCK_MAX_SLEW               = 60
export CTS_ARGS                     = -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
                                      -root_buf BUFx6f_ASAP7_75t_SL \
                                      -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_MAX_SLEW) \
                                      -apply_ndr none
export PRE_CTS_TCL                  = $(FLOW_DIR)/csc_top/route_cts_clocks.tcl
export SKIP_CTS_REPAIR_TIMING       = 1
export POST_CTS_TCL                 = $(FLOW_DIR)/csc_top/route_cts_repair.tcl

# ============================================================================
# Global and detailed routing
# ============================================================================
export MIN_CLK_ROUTING_LAYER        = M4
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/csc_top/route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DETAILED_ROUTE_END_ITERATION = 64

# ============================================================================
# Finish
# ============================================================================
# The fill step only copies the routed database, and carries the routed ECO
# on the last setup misses (hold buffers with hold to spare taken out) and
# the repeaters on slow nets between partitions.
export POST_DENSITY_FILL_TCL        = $(FLOW_DIR)/csc_top/route_eco.tcl

# The platform has no metal fill rules; filler and decap cells close the rows.
export USE_FILL                     = 0
export PRE_FINAL_REPORT_TCL         = $(FLOW_DIR)/csc_top/route_final_layers.tcl

# Partitions are merged from their own GDS once they are routed. Until then
# they, like the SRAMs, are abstracts with no layout in the top's GDS.
PARTITION_GDS                       = $(wildcard $(PROJECT_ROOT)/build/flow/csc_bank/final/csc_bank.gds \
                                                 $(PROJECT_ROOT)/build/flow/csc_dir/final/csc_dir.gds)
export ADDITIONAL_GDS               = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY              = (fakeram.*|csc_bank|csc_dir)
