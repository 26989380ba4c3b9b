# ============================================================================
# config.mk : top layout settings
# ============================================================================

export DESIGN_NAME          = csc_top
export DESIGN_NICKNAME      = csc_top
export PLATFORM             = asap7
export FLOW_DIR            ?= $(PROJECT_ROOT)/flow

# ============================================================================
# Libraries, partition views and corner
# ============================================================================
# The partitions come as the LEF and SS timing views of their placed layouts.
# BUFx2 is left out: design repair strung it along the top's long nets at
# 90 to 100 ps a stage.
export ASAP7_USE_VT         = LVT RVT SLVT
export CORNER               = WC
export ADDITIONAL_LEFS      = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                              $(BLOCK_VIEWS_DIR)/csc_bank.lef \
                              $(BLOCK_VIEWS_DIR)/csc_dir.lef
export ADDITIONAL_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                              $(BLOCK_VIEWS_DIR)/csc_bank_slow.lib \
                              $(BLOCK_VIEWS_DIR)/csc_dir_slow.lib
# The platform sets its own list after this file, and the override keeps
# the top's own in every stage.
override export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL \
                                  BUFx2_ASAP7_75t_*

export SDC_FILE             = $(PROJECT_ROOT)/constraints/csc_top.sdc
export PROJECT_SDC          = $(SDC_FILE)

# ============================================================================
# Floorplan
# ============================================================================
# The outline follows from the partitions' sizes in the floorplan's first hook.
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/csc_top/outline.tcl

# The pin regions and fences follow the partitions, so partitions, macros,
# pins and fences are all placed in the floorplan step.
export FOOTPRINT_TCL        = $(FLOW_DIR)/csc_top/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export PDN_TCL              = $(FLOW_DIR)/csc_top/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.64

# The top's long nets run on M5 to M7, and over the partitions on M7 alone,
# so placement estimates signal wires with M5's values. The platform's one
# signal value (32 ohm/um, fitted on flat blocks that route low) made a
# 200 um net over a bank 2.6 times slower than M7 and had repair string
# buffers in the channels. Global routing then gives each net its layers.
export SIGNAL_WIRE_LAYER     = M5
export PRE_RESIZE_TCL        = $(FLOW_DIR)/signal_wires.tcl

# Port registers sit in fences beside their pins. The ports are buffered by
# the placement's first hook, which puts each buffer into the fence of the
# gate it meets, so the flow's own port buffering is off.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/csc_top/port_buffers.tcl
export DONT_BUFFER_PORTS     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_timing.tcl
export SCAN_CHAINS           = 2

# ============================================================================
# Routing
# ============================================================================
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7
