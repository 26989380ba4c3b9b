# ============================================================================
# route.mk : clock tree, routing and finish of the stage bank
# ============================================================================

# The router works on a copy of the placed database in a folder of its own,
# so that a new placement never removes a routed run half way.
csc_bank_ROUTE_DIR     := $(FLOW_BUILD)/csc_bank/route
csc_bank_ROUTE_ORFS    := $(csc_bank_ROUTE_DIR)/orfs
csc_bank_ROUTE_RESULTS := $(csc_bank_ROUTE_ORFS)/results/asap7/csc_bank/base
csc_bank_ROUTE_REPORTS := $(csc_bank_ROUTE_ORFS)/reports/asap7/csc_bank/base
csc_bank_FINAL_DIR     := $(FLOW_BUILD)/csc_bank/final

ROUTE_COMMON := flow/route.mk flow/csc_bank/route.mk flow/csc_bank/config.mk \
                flow/cts_sram_clocks.tcl flow/cts_repair.tcl flow/route_layers.tcl flow/route_report.tcl \
                flow/route_hold.tcl

# $(call route_stages,STAGES,LOG)
route_stages = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/flow/csc_bank/route.mk PROJECT_ROOT=$(PROJECT_ROOT) \
                 WORK_HOME=$(abspath $(csc_bank_ROUTE_ORFS)) NUM_CORES=$(FLOW_THREADS) $(ROUTER_FLOW) \
                 $(1) > $(csc_bank_ROUTE_DIR)/$(2) 2>&1 \
               || { tail -30 $(csc_bank_ROUTE_DIR)/$(2); exit 1; }

# ============================================================================
# Placed database
# ============================================================================
# The constraints themselves stand in for the placement's written copy, so
# that their scan exceptions hold from the first step on.
$(csc_bank_ROUTE_DIR)/inputs.sha: $(csc_bank_PLACED_DEF) FORCE
	@$(call content_stamp,$@,$(csc_bank_RESULTS)/3_5_place_dp.odb constraints/csc_bank.sdc $(ROUTE_COMMON) $(STOCK_FLOW),$(TOOL_VERSIONS) $(FLOW_THREADS))

$(csc_bank_ROUTE_RESULTS)/3_place.odb: $(csc_bank_ROUTE_DIR)/inputs.sha
	rm -rf $(csc_bank_ROUTE_ORFS) $(csc_bank_FINAL_DIR)
	mkdir -p $(csc_bank_ROUTE_RESULTS)
	cp constraints/csc_bank.sdc $(csc_bank_ROUTE_RESULTS)/3_place.sdc
	cp $(csc_bank_RESULTS)/3_5_place_dp.odb $@

# ============================================================================
# Clock tree, timing repair and hold
# ============================================================================
$(csc_bank_ROUTE_RESULTS)/4_cts.odb: $(csc_bank_ROUTE_RESULTS)/3_place.odb
	$(call route_stages,do-4_1_cts do-4_cts,cts.log)
	@grep -E "^(SRAM clock pin|Shift-mode|Function-mode|tns|worst slack)" $(csc_bank_ROUTE_DIR)/cts.log

.PHONY: cts-csc_bank
cts-csc_bank: $(csc_bank_ROUTE_RESULTS)/4_cts.odb

# ============================================================================
# Global route
# ============================================================================
$(csc_bank_ROUTE_RESULTS)/5_1_grt.odb: $(csc_bank_ROUTE_RESULTS)/4_cts.odb
	$(call route_stages,do-5_1_grt,grt.log)
	@grep -E "^(Total|\[INFO GRT-0096\]|tns|wns|worst slack)" $(csc_bank_ROUTE_DIR)/grt.log | tail -12

.PHONY: grt-csc_bank
grt-csc_bank: $(csc_bank_ROUTE_RESULTS)/5_1_grt.odb

# ============================================================================
# Detailed route, antennas and filler cells
# ============================================================================
$(csc_bank_ROUTE_RESULTS)/5_route.odb: $(csc_bank_ROUTE_RESULTS)/5_1_grt.odb
	$(call route_stages,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route.log)
	@grep -E "violations|antenna" $(csc_bank_ROUTE_DIR)/route.log | tail -6

.PHONY: route-csc_bank
route-csc_bank: $(csc_bank_ROUTE_RESULTS)/5_route.odb

# ============================================================================
# Final database, GDS and sign-off files
# ============================================================================
$(csc_bank_ROUTE_RESULTS)/6_final.gds: $(csc_bank_ROUTE_RESULTS)/5_route.odb
	$(call route_stages,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final.log)

$(csc_bank_FINAL_DIR)/csc_bank.def: $(csc_bank_ROUTE_RESULTS)/6_final.gds
	mkdir -p $(csc_bank_FINAL_DIR)
	cp $(csc_bank_ROUTE_RESULTS)/6_final.gds $(csc_bank_FINAL_DIR)/csc_bank.gds
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner FINAL_ODB=$(abspath $(csc_bank_ROUTE_RESULTS))/6_final.odb \
	    FINAL_OUT=$(abspath $(csc_bank_FINAL_DIR))/csc_bank PROJECT_SDC=$(PROJECT_ROOT)/constraints/csc_bank.sdc \
	    $(call router_script,flow/route_report.tcl,$(csc_bank_FINAL_DIR)/report_$$corner.log); \
	done
	@grep -hE "^(slow|fast) (setup|hold)" $(csc_bank_FINAL_DIR)/report_slow.log $(csc_bank_FINAL_DIR)/report_fast.log

.PHONY: final-csc_bank
final-csc_bank: $(csc_bank_FINAL_DIR)/csc_bank.def

# ============================================================================
# Views of the routed bank
# ============================================================================
# The top reads these once it takes the routed bank; the placed views stay
# the flow's default until then. The constraints lose their driving cells,
# which the top's own cells replace.
csc_bank_ROUTED_VIEWS := $(csc_bank_FINAL_DIR)/views

$(csc_bank_ROUTED_VIEWS)/csc_bank_%.lib: $(csc_bank_FINAL_DIR)/csc_bank.def flow/route_views.tcl
	mkdir -p $(csc_bank_ROUTED_VIEWS)
	grep -v '^set_driving_cell' constraints/csc_bank.sdc > $(csc_bank_ROUTED_VIEWS)/csc_bank_$*.sdc
	FINAL_ODB=$(abspath $(csc_bank_ROUTE_RESULTS))/6_final.odb FINAL_SPEF=$(abspath $(csc_bank_FINAL_DIR))/csc_bank.spef \
	  VIEW_SDC=$(abspath $(csc_bank_ROUTED_VIEWS))/csc_bank_$*.sdc VIEW_LEF=$(abspath $(csc_bank_ROUTED_VIEWS))/csc_bank.lef \
	  VIEW_LIB=$(abspath $@) VIEW_NAME=csc_bank VIEW_CORNER=$* \
	  $(call router_script,flow/route_views.tcl,$(csc_bank_ROUTED_VIEWS)/csc_bank_$*.log)

$(csc_bank_ROUTED_VIEWS)/csc_bank.lef: $(csc_bank_ROUTED_VIEWS)/csc_bank_slow.lib

.PHONY: views-routed-csc_bank
views-routed-csc_bank: $(csc_bank_ROUTED_VIEWS)/csc_bank_slow.lib $(csc_bank_ROUTED_VIEWS)/csc_bank_typical.lib \
                       $(csc_bank_ROUTED_VIEWS)/csc_bank_fast.lib
