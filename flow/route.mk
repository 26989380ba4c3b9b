# ============================================================================
# route.mk : clock tree, routing and finish of every level
# ============================================================================

ROUTE_SCRIPTS := flow/route.mk flow/cts_sram_clocks.tcl flow/cts_repair.tcl flow/route_layers.tcl \
                 flow/route_report.tcl flow/route_hold.tcl

# $(call route_stages,LEVEL,STAGES,LOG)
route_stages = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/route.mk PROJECT_ROOT=$(PROJECT_ROOT) \
                 WORK_HOME=$(abspath $($(1)_ROUTE_ORFS)) NUM_CORES=$(FLOW_THREADS) $(ROUTER_FLOW) \
                 ROUTER_SETTINGS_TCL=$(ROUTER_SETTINGS_$(1)) $(2) > $($(1)_ROUTE_DIR)/$(3) 2>&1 \
               || { tail -30 $($(1)_ROUTE_DIR)/$(3); exit 1; }

# ============================================================================
# Rules of one level
# ============================================================================
# The router works on a copy of the placed database in a folder of its own,
# so that a new placement never removes a routed run half way. Every file of
# the level's own folder counts as an input, its route hooks among them.
# Port groups of each level's budgets (constraints, port_budget), for the
# routed slack report
PORT_GROUPS_csc_bank := lk_valid lk_conn_id* lk_opcode* lk_wdata* lk_ready rsp_* dreq_* dupd_* dch_* wb_* cfg_*
PORT_GROUPS_csc_dir  := dreq_* dupd_* dch_* stg_* mreq_* fbeat_* cfg_*
PORT_GROUPS_csc_top  := lk* rsp* fill_* mem_* csr_phase s_axi_*

define route_rules

$(1)_ROUTE_DIR     := $(FLOW_BUILD)/$(1)/route
$(1)_ROUTE_ORFS    := $$($(1)_ROUTE_DIR)/orfs
$(1)_ROUTE_RESULTS := $$($(1)_ROUTE_ORFS)/results/asap7/$(1)/base
$(1)_ROUTE_REPORTS := $$($(1)_ROUTE_ORFS)/reports/asap7/$(1)/base
$(1)_FINAL_DIR     := $(FLOW_BUILD)/$(1)/final
$(1)_ROUTED_VIEWS  := $$($(1)_FINAL_DIR)/views

# Placed database
# The constraints themselves stand in for the placement's written copy, so
# that their scan exceptions hold from the first step on. The level's routed
# ECO scripts (eco*) count for the finish alone.
$$($(1)_ROUTE_DIR)/inputs.sha: $$($(1)_PLACED_DEF) $(ROUTE_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,$$($(1)_RESULTS)/3_5_place_dp.odb constraints/$(1).sdc $$(sort $$(filter-out flow/$(1)/eco%,$$(wildcard flow/$(1)/*))) $(ROUTE_INPUTS_$(1)) $(ROUTE_SCRIPTS) $(STOCK_FLOW),$(TOOL_VERSIONS) $(FLOW_THREADS))

$$($(1)_ROUTE_RESULTS)/3_place.odb: $$($(1)_ROUTE_DIR)/inputs.sha
	rm -rf $$($(1)_ROUTE_ORFS) $$($(1)_FINAL_DIR)
	mkdir -p $$($(1)_ROUTE_RESULTS)
	cp constraints/$(1).sdc $$($(1)_ROUTE_RESULTS)/3_place.sdc
	cp $$($(1)_RESULTS)/3_5_place_dp.odb $$@

# Clock tree, timing repair and hold
$$($(1)_ROUTE_RESULTS)/4_cts.odb: $$($(1)_ROUTE_RESULTS)/3_place.odb
	$$(call route_stages,$(1),do-4_1_cts do-4_cts,cts.log)
	@grep -E "^(SRAM clock pin|Shift-mode|Function-mode|tns|worst slack)" $$($(1)_ROUTE_DIR)/cts.log

.PHONY: cts-$(1)
cts-$(1): $$($(1)_ROUTE_RESULTS)/4_cts.odb

# Global route
$$($(1)_ROUTE_RESULTS)/5_1_grt.odb: $$($(1)_ROUTE_RESULTS)/4_cts.odb
	$$(call route_stages,$(1),do-5_1_grt,grt.log)
	@grep -E "^(Total|\[INFO GRT-0096\]|tns|wns|worst slack)" $$($(1)_ROUTE_DIR)/grt.log | tail -12

.PHONY: grt-$(1)
grt-$(1): $$($(1)_ROUTE_RESULTS)/5_1_grt.odb

# Detailed route, antennas and filler cells
$$($(1)_ROUTE_RESULTS)/5_route.odb: $$($(1)_ROUTE_RESULTS)/5_1_grt.odb
	$$(call route_stages,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route.log)
	@grep -E "violations|antenna" $$($(1)_ROUTE_DIR)/route.log | tail -6

.PHONY: route-$(1)
route-$(1): $$($(1)_ROUTE_RESULTS)/5_route.odb

# Final database, GDS and sign-off files
$$($(1)_ROUTE_DIR)/eco.sha: $$($(1)_ROUTE_RESULTS)/5_route.odb FORCE
	@$$(call content_stamp,$$@,flow/$(1)/route.mk $$(sort $$(wildcard flow/$(1)/eco*)),$(TOOL_VERSIONS))

$$($(1)_ROUTE_RESULTS)/6_final.gds: $$($(1)_ROUTE_RESULTS)/5_route.odb $$($(1)_ROUTE_DIR)/eco.sha
	$$(call route_stages,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final.log)

$$($(1)_FINAL_DIR)/$(1).def: $$($(1)_ROUTE_RESULTS)/6_final.gds
	mkdir -p $$($(1)_FINAL_DIR)
	cp $$($(1)_ROUTE_RESULTS)/6_final.gds $$($(1)_FINAL_DIR)/$(1).gds
	for corner in slow fast; do \
	  REPORT_CORNER=$$$$corner FINAL_ODB=$$(abspath $$($(1)_ROUTE_RESULTS))/6_final.odb \
	    FINAL_OUT=$$(abspath $$($(1)_FINAL_DIR))/$(1) PROJECT_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	    $$(call router_script,$$(or $$(wildcard flow/$(1)/route_report.tcl),flow/route_report.tcl),$$($(1)_FINAL_DIR)/report_$$$$corner.log); \
	done
	@grep -hE "^(slow|fast) (setup|hold)" $$($(1)_FINAL_DIR)/report_slow.log $$($(1)_FINAL_DIR)/report_fast.log

.PHONY: final-$(1)
final-$(1): $$($(1)_FINAL_DIR)/$(1).def

# LEF and timing views of the routed layout, one corner a session, from the
# extracted parasitics and the constraints without their driving cells
$$($(1)_ROUTED_VIEWS)/inputs.sha: $$($(1)_FINAL_DIR)/$(1).def FORCE
	@$$(call content_stamp,$$@,$$($(1)_FINAL_DIR)/$(1).def $$($(1)_FINAL_DIR)/$(1).spef constraints/$(1).sdc flow/write_routed_abstract.tcl,$(TOOL_VERSIONS))

$$($(1)_ROUTED_VIEWS)/$(1)_%.lib: $$($(1)_ROUTED_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' constraints/$(1).sdc > $$($(1)_ROUTED_VIEWS)/$(1)_$$*.sdc
	FINAL_ODB=$$(abspath $$($(1)_ROUTE_RESULTS))/6_final.odb FINAL_SPEF=$$(abspath $$($(1)_FINAL_DIR))/$(1).spef \
	  VIEW_SDC=$$(abspath $$($(1)_ROUTED_VIEWS))/$(1)_$$*.sdc VIEW_LEF=$$(abspath $$($(1)_ROUTED_VIEWS))/$(1).lef \
	  VIEW_LIB=$$(abspath $$@) VIEW_NAME=$(1) VIEW_CORNER=$$* \
	  $$(call router_script,flow/write_routed_abstract.tcl,$$($(1)_ROUTED_VIEWS)/$(1)_$$*.log)

$$($(1)_ROUTED_VIEWS)/$(1).lef: $$($(1)_ROUTED_VIEWS)/$(1)_slow.lib

# Routed slack of each port group against its budget (PORT_GROUPS_LEVEL),
# one session a corner
$$($(1)_FINAL_DIR)/port_slack.log: $$($(1)_FINAL_DIR)/$(1).def flow/port_slack.tcl
	rm -f $$@ $$@.tmp
	for corner in slow fast; do \
	  REPORT_CORNER=$$$$corner FINAL_ODB=$$(abspath $$($(1)_ROUTE_RESULTS))/6_final.odb \
	    FINAL_SPEF=$$(abspath $$($(1)_FINAL_DIR))/$(1).spef PROJECT_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	    PORT_GROUPS="$$(PORT_GROUPS_$(1))" \
	    $$(call router_script,flow/port_slack.tcl,$$($(1)_FINAL_DIR)/port_slack_$$$$corner.run); \
	  grep "^PORT " $$($(1)_FINAL_DIR)/port_slack_$$$$corner.run >> $$@.tmp || { echo "no port slack lines at $$$$corner"; exit 1; }; \
	done
	mv $$@.tmp $$@
	cat $$@

.PHONY: port-slack-$(1)
port-slack-$(1): $$($(1)_FINAL_DIR)/port_slack.log

.PHONY: routed-views-$(1)
routed-views-$(1): $$($(1)_ROUTED_VIEWS)/$(1)_slow.lib $$($(1)_ROUTED_VIEWS)/$(1)_typical.lib \
                   $$($(1)_ROUTED_VIEWS)/$(1)_fast.lib

endef

# A level's router settings (ROUTER_SETTINGS_LEVEL of the tools' make file)
# reach its route hooks as ROUTER_SETTINGS_TCL, and count as its inputs.
#
# The top's route stages read each partition's routed views where they have
# been built, and its placed views otherwise, at both corners. A placed view
# gets the load of the partition's clock root (a BUFx4) on its clock pin.
TOP_ROUTE_VIEWS      := $(FLOW_BUILD)/csc_top/route/views
TOP_ROUTE_VIEW_FILES := $(foreach view,csc_bank_slow csc_bank_fast csc_dir_slow csc_dir_fast,$(TOP_ROUTE_VIEWS)/$(view).lib)
ROUTE_INPUTS_csc_top := $(TOP_ROUTE_VIEW_FILES) $(ROUTER_SETTINGS_csc_top)

$(foreach level,csc_bank csc_dir csc_top,$(eval $(call route_rules,$(level))))

$(foreach level,csc_bank csc_dir,$(foreach corner,slow fast,$(eval \
  $(TOP_ROUTE_VIEWS)/$(level)_$(corner).lib: \
    $(firstword $(wildcard $($(level)_ROUTED_VIEWS)/$(level)_$(corner).lib) $(VIEWS_DIR)/$(level)_$(corner).lib))))

$(TOP_ROUTE_VIEW_FILES): flow/csc_top/route_tree_view.py
	mkdir -p $(TOP_ROUTE_VIEWS)
	python3 flow/csc_top/route_tree_view.py $(filter %.lib,$^) $@ --clock-pin-load 0.53
