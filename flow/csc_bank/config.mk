# ============================================================================
# config.mk : stage bank layout settings
# ============================================================================

export DESIGN_NAME          = csc_bank
export DESIGN_NICKNAME      = csc_bank
export PLATFORM             = asap7
export FLOW_DIR            ?= $(PROJECT_ROOT)/flow

# ============================================================================
# Libraries and corner
# ============================================================================
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                              $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                              $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The platform sets its own list after this file. The override keeps the
# flip-flops on LVT in every stage, so that each clock pin sees one library.
override export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

export SDC_FILE             = $(PROJECT_ROOT)/constraints/csc_bank.sdc
export PROJECT_SDC          = $(SDC_FILE)

# ============================================================================
# Floorplan
# ============================================================================
# The outline is sized from the netlist's area in the floorplan's first hook.
# The height is 332 rows, so that the top's bank row fits the width that its
# 1.5:1 outline gives (section 7 of the specification). At 54.5% the bank
# row would be 0.64 um too wide for it, so the bank is sized at 55%.
export OUTLINE_HEIGHT       = 89.64
export OUTLINE_UTILIZATION  = 0.55
# Cell area grew by about 10% from the netlist to the routed layout at the
# first full pass (bank 54% to 56.9%, directory 54% to 57.2%)
export OUTLINE_CELL_GROWTH  = 1.10
export CORE_MARGIN_UM       = 0.54
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/outline.tcl

export FOOTPRINT_TCL        = $(FLOW_DIR)/csc_bank/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/csc_bank/macros.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/pdn_partition.tcl
# M5 straps every 2.7 um: at 5.4 um sign-off read 0.60% of static drop on VSS
# at the SRAM clock buffers beside the data macros, against 0.5%
export PDN_M5_PITCH         = 2.7

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.64
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_timing.tcl
export SCAN_CHAINS           = 2

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M6
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
