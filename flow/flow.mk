# ============================================================================
# flow.mk : synthesis, equivalence and placement of every level
# ============================================================================
#
# Included by the top Makefile after tools/tools.mk, which defines the
# commands used here. Every stage keeps a stamp that holds the hash of its
# inputs' content and is rewritten only when that hash changes, so a stage is
# redone when an input changes and not when a file is merely touched.

FLOW_BUILD    := $(BUILD)/flow
FLOW_THREADS  ?= 6
PROJECT_ROOT  := $(CURDIR)
ABSOLUTE_BUILD = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))

# Packages first, csc_pkg ahead of the packages that import it
RTL_PACKAGES  := rtl/csc_pkg.sv $(filter-out rtl/csc_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_SOURCES   := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

BLACKBOXES_csc_bank :=
BLACKBOXES_csc_dir  :=
BLACKBOXES_csc_top  := csc_bank csc_dir

# The top places the partitions by the views of their placed layouts
VIEWS_DIR           := $(FLOW_BUILD)/views
PLACE_INPUTS_csc_top := $(VIEWS_DIR)/csc_bank.lef $(VIEWS_DIR)/csc_bank_slow.lib \
                        $(VIEWS_DIR)/csc_dir.lef $(VIEWS_DIR)/csc_dir_slow.lib

PLACE_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
               do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc \
               do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
               do-3_4_place_resized do-3_5_place_dp

LAYOUT_COMMON := flow/outline.tcl flow/pdn_partition.tcl flow/port_fences.tcl flow/scan_swap.tcl \
                 flow/scan_stitch.tcl flow/placed_timing.tcl flow/write_placed.tcl flow/write_abstract.tcl \
                 flow/signal_wires.tcl flow/flow.mk

# The stock flow's own scripts and platform settings count as inputs too
STOCK_FLOW    := $(FLOW_HOME)/Makefile $(sort $(wildcard $(FLOW_HOME)/scripts/*.tcl)) \
                 $(FLOW_HOME)/platforms/asap7/config.mk

.PHONY: FORCE

# ============================================================================
# Content stamps
# ============================================================================
# $(call content_stamp,STAMP,FILES,TEXT)
content_stamp = mkdir -p $(dir $(1)); \
                { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
                if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# ============================================================================
# Rules of one level
# ============================================================================
define level_rules

$(1)_SYNTH_DIR  := $(FLOW_BUILD)/$(1)/synth
$(1)_NETLIST    := $$($(1)_SYNTH_DIR)/$(1).v
$(1)_ORFS_DIR   := $(FLOW_BUILD)/$(1)/orfs
$(1)_RESULTS    := $$($(1)_ORFS_DIR)/results/asap7/$(1)/base
$(1)_PLACE_DIR  := $(FLOW_BUILD)/$(1)/place
$(1)_PLACED_DEF := $$($(1)_PLACE_DIR)/$(1).def

# Synthesis
$$($(1)_SYNTH_DIR)/inputs.sha: FORCE
	@$$(call content_stamp,$$@,$(RTL_SOURCES) constraints/$(1).sdc $(SYNTHESIS_INPUTS),$(TOOL_VERSIONS) $(BLACKBOXES_$(1)))

$$($(1)_NETLIST): $$($(1)_SYNTH_DIR)/inputs.sha
	rm -rf $$($(1)_SYNTH_DIR)/stages $$@
	$$(call synthesize,$(1),$$($(1)_SYNTH_DIR),constraints/$(1).sdc,$(BLACKBOXES_$(1)),$(RTL_SOURCES))
	@grep -E '^(cells|registers|area|worst slack)' $$($(1)_SYNTH_DIR)/results.txt

.PHONY: synth-$(1)
synth-$(1): $$($(1)_NETLIST)

# Floorplan and global placement
$$($(1)_PLACE_DIR)/inputs.sha: $$($(1)_NETLIST) $(PLACE_INPUTS_$(1)) FORCE
	@$$(call content_stamp,$$@,$$($(1)_NETLIST) $(PLACE_INPUTS_$(1)) constraints/$(1).sdc $$(filter-out flow/$(1)/route%,$$(wildcard flow/$(1)/*)) $(LAYOUT_COMMON) $(STOCK_FLOW),$(TOOL_VERSIONS) $(FLOW_THREADS))

$$($(1)_PLACED_DEF): $$($(1)_PLACE_DIR)/inputs.sha
	rm -rf $$($(1)_ORFS_DIR) $$($(1)_PLACE_DIR)/$(1).*
	mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_NETLIST)        $$($(1)_RESULTS)/1_2_yosys.v
	cp constraints/$(1).sdc    $$($(1)_RESULTS)/1_2_yosys.sdc
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk PROJECT_ROOT=$(PROJECT_ROOT) \
	  WORK_HOME=$$(abspath $$($(1)_ORFS_DIR)) BLOCK_VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	  NUM_CORES=$(FLOW_THREADS) $(ROUTER_FLOW) \
	  $(PLACE_STEPS) > $$($(1)_ORFS_DIR)/flow.log 2>&1 \
	  || { tail -30 $$($(1)_ORFS_DIR)/flow.log; exit 1; }
	PLACED_ODB=$$(abspath $$($(1)_RESULTS))/3_5_place_dp.odb PLACED_OUT=$$(abspath $$($(1)_PLACE_DIR))/$(1) \
	  $$(call router_script,flow/write_placed.tcl,$$($(1)_PLACE_DIR)/write.log)
	@grep -E "^(tns|worst slack)" $$($(1)_ORFS_DIR)/reports/asap7/$(1)/base/3_5_place_dp_timing.rpt

.PHONY: place-$(1) def-$(1)
place-$(1): $$($(1)_PLACED_DEF)
def-$(1): $$($(1)_PLACED_DEF)

# LEF and timing views of the placed layout, for the top; the top's flow
# reads the slow view, sign-off all three
$(VIEWS_DIR)/$(1)_%.lib: $$($(1)_PLACED_DEF)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $$($(1)_RESULTS)/2_floorplan.sdc > $(VIEWS_DIR)/$(1)_$$*.sdc
	PLACED_ODB=$$(abspath $$($(1)_RESULTS))/3_5_place_dp.odb VIEW_SDC=$(abspath $(VIEWS_DIR))/$(1)_$$*.sdc \
	  VIEW_LEF=$(abspath $(VIEWS_DIR))/$(1).lef VIEW_LIB=$$(abspath $$@) VIEW_NAME=$(1) VIEW_CORNER=$$* \
	  $$(call router_script,flow/write_abstract.tcl,$(VIEWS_DIR)/$(1)_$$*.log)

$(VIEWS_DIR)/$(1).lef: $(VIEWS_DIR)/$(1)_slow.lib

.PHONY: views-$(1)
views-$(1): $(VIEWS_DIR)/$(1)_slow.lib $(VIEWS_DIR)/$(1)_typical.lib $(VIEWS_DIR)/$(1)_fast.lib

# Floorplan and scan targets held against the placed design
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $$($(1)_PLACED_DEF)
	python3 scripts/check_floorplan.py --level $(1) --def $$($(1)_PLACED_DEF) --config flow/$(1)/config.mk \
	  $(foreach lef,$(filter %.lef,$(PLACE_INPUTS_$(1))),--lef $(lef))

endef

$(foreach level,csc_bank csc_dir csc_top,$(eval $(call level_rules,$(level))))

# ============================================================================
# Equivalence of the stage bank with its RTL
# ============================================================================
# Both netlists are compared with the synthesis stages as hints. The placed
# netlist carries the stitched chains, so scan_out is taken off the reference
# and off a copy of the netlist; function mode holds scan_en.
EQUIVALENCE_DIR = $(ABSOLUTE_BUILD)/flow/csc_bank/equivalence

$(FLOW_BUILD)/csc_bank/equivalence/synth.sha: $(csc_bank_NETLIST) FORCE
	@$(call content_stamp,$@,$(csc_bank_NETLIST) $(RTL_SOURCES) $(EQUIVALENCE_INPUTS),$(TOOL_VERSIONS))

$(FLOW_BUILD)/csc_bank/equivalence/synth.pass: $(FLOW_BUILD)/csc_bank/equivalence/synth.sha
	rm -rf $(EQUIVALENCE_DIR)/synth $@
	mkdir -p $(EQUIVALENCE_DIR)/synth/in
	$(call equivalence_reference,csc_bank,$(EQUIVALENCE_DIR)/synth/in/reference.v,$(RTL_SOURCES),) \
	  > $(EQUIVALENCE_DIR)/synth/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/synth/reference.log; exit 1; }
	cp $(csc_bank_NETLIST) $(EQUIVALENCE_DIR)/synth/in/
	cp -r $(csc_bank_SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/synth/in/
	$(call equivalence_job,csc_bank,csc_bank.v,$(EQUIVALENCE_DIR)/synth,'in/stages')
	$(call equivalence_check,$(EQUIVALENCE_DIR)/synth)
	touch $@

$(FLOW_BUILD)/csc_bank/equivalence/placed.sha: $(csc_bank_PLACED_DEF) FORCE
	@$(call content_stamp,$@,$(csc_bank_PLACE_DIR)/csc_bank.v $(csc_bank_NETLIST) $(RTL_SOURCES) $(EQUIVALENCE_INPUTS),$(TOOL_VERSIONS))

$(FLOW_BUILD)/csc_bank/equivalence/placed.pass: $(FLOW_BUILD)/csc_bank/equivalence/placed.sha
	rm -rf $(EQUIVALENCE_DIR)/placed $@
	mkdir -p $(EQUIVALENCE_DIR)/placed/in
	$(call equivalence_reference,csc_bank,$(EQUIVALENCE_DIR)/placed/in/reference.v,$(RTL_SOURCES),scan_out) \
	  > $(EQUIVALENCE_DIR)/placed/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/placed/reference.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e '/^ *output \[1:0\] scan_out;$$/d' -e '/^ *assign scan_out\[[0-9]*\] = .*;$$/d' \
	  $(csc_bank_PLACE_DIR)/csc_bank.v > $(EQUIVALENCE_DIR)/placed/in/placed.v
	cp -r $(csc_bank_SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/placed/in/
	$(call equivalence_job,csc_bank,placed.v,$(EQUIVALENCE_DIR)/placed,'in/stages')
	$(call equivalence_check,$(EQUIVALENCE_DIR)/placed)
	touch $@

.PHONY: equivalence-bank equivalence-bank-placed
equivalence-bank: $(FLOW_BUILD)/csc_bank/equivalence/synth.pass
equivalence-bank-placed: $(FLOW_BUILD)/csc_bank/equivalence/placed.pass
