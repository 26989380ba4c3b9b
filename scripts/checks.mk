# ============================================================================
# checks.mk : layout metrics and scan shift simulation
# ============================================================================

.PHONY: layout-metrics layout-metrics-cases floorplan-cases scan-shift scan-shift-cut cts-def-csc_bank

# ============================================================================
# Layout metrics
# ============================================================================
# Placed DEFs by default. A routed one is given by LAYOUT_DEF_LEVEL, such as
# LAYOUT_DEF_csc_bank=build/flow/csc_bank/final/csc_bank.def.
LAYOUT_DEF_csc_bank ?= $(BUILD)/flow/csc_bank/place/csc_bank.def
LAYOUT_DEF_csc_dir  ?= $(BUILD)/flow/csc_dir/place/csc_dir.def
LAYOUT_DEF_csc_top  ?= $(BUILD)/flow/csc_top/place/csc_top.def
LAYOUT_LEFS_csc_top := $(BUILD)/flow/views/csc_bank.lef $(BUILD)/flow/views/csc_dir.lef

# The bank after its clock tree and hold repair, for the hold-buffer area
# and a scan shift run with the hold buffers in the chains
CTS_OUT_csc_bank := $(BUILD)/flow/csc_bank/route/cts/csc_bank

cts-def-csc_bank: $(csc_bank_ROUTE_RESULTS)/4_cts.odb
	mkdir -p $(dir $(CTS_OUT_csc_bank))
	PLACED_ODB=$(abspath $<) PLACED_OUT=$(abspath $(CTS_OUT_csc_bank)) \
	  $(call router_script,flow/write_placed.tcl,$(CTS_OUT_csc_bank).log)

# Every level runs, and a missing DEF counts as a failure
layout-metrics:
	@status=0; \
	$(foreach level,$(LEVELS), \
	  python3 scripts/layout_metrics.py --level $(level) --def $(LAYOUT_DEF_$(level)) \
	    $(foreach lef,$(LAYOUT_LEFS_$(level)),--lef $(lef)) || status=1; echo;) \
	exit $$status

# Hand-written bad inputs, each of which must fail with its exit code
LAYOUT_CASES := layout_bad_partition.def:csc_dir:1 \
                layout_bad_top.def:csc_top:1 \
                layout_unparsed.def:csc_dir:2 \
                layout_no_components.def:csc_dir:2 \
                layout_missing.def:csc_dir:2

layout-metrics-cases:
	@status=0; \
	for entry in $(LAYOUT_CASES); do \
	  IFS=: read -r file level expected <<< "$$entry"; \
	  python3 scripts/layout_metrics.py --level $$level --def tests/cases/$$file; \
	  result=$$?; \
	  if [ $$result -eq $$expected ]; then echo "case $$file: exit $$result as expected"; \
	  else echo "case $$file: exit $$result, expected $$expected"; status=1; fi; \
	  echo; \
	done; \
	exit $$status

# ============================================================================
# Floorplan check cases
# ============================================================================
# Hand-written bad inputs at the top, each with its exit code and the lines
# that the check must print for it (tests/cases/NAME.expected)
FLOORPLAN_CASES := floorplan_dont_use:floorplan_dont_use.def:flow/csc_top/config.mk:1 \
                   floorplan_plain_list:floorplan_dont_use.def:tests/cases/floorplan_plain_list.mk:1 \
                   floorplan_no_list:floorplan_dont_use.def:tests/cases/floorplan_no_list.mk:2

floorplan-cases:
	@status=0; \
	for entry in $(FLOORPLAN_CASES); do \
	  IFS=: read -r name file config expected <<< "$$entry"; \
	  lines=tests/cases/$$name.expected; \
	  if [ ! -s $$lines ]; then echo "case $$name: no $$lines"; status=1; continue; fi; \
	  output=$$(python3 scripts/check_floorplan.py --level csc_top --def tests/cases/$$file --config $$config); \
	  result=$$?; \
	  missing=$$(grep -v '^#' $$lines | grep -Fxv -f <(echo "$$output")); \
	  if [ $$result -eq $$expected ] && [ -z "$$missing" ]; then echo "case $$name: exit $$result as expected"; \
	  else \
	    echo "case $$name: exit $$result, expected $$expected"; \
	    [ -z "$$missing" ] || echo "$$missing" | sed 's/^/  not printed: /'; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Scan shift simulation
# ============================================================================
# The placed netlists come from make place-LEVEL. The top is simulated with
# the partitions' netlists, so its run shifts all twelve chains.
SCAN_SHIFT_DIR          := $(BUILD)/scan_shift
SCAN_NETLIST_csc_bank   := $(BUILD)/flow/csc_bank/place/csc_bank.v
SCAN_NETLIST_csc_dir    := $(BUILD)/flow/csc_dir/place/csc_dir.v
SCAN_NETLIST_csc_top    := $(BUILD)/flow/csc_top/place/csc_top.v
SCAN_BLOCKS_csc_top     := $(SCAN_NETLIST_csc_bank) $(SCAN_NETLIST_csc_dir)
SCAN_SHIFT_SEED         ?= 1

scan-shift: $(addprefix scan-shift-,$(LEVELS))

.PHONY: $(addprefix scan-shift-,$(LEVELS))
$(addprefix scan-shift-,$(LEVELS)): scan-shift-%:
	python3 scripts/scan_shift.py --top $* --netlist $(SCAN_NETLIST_$*) \
	  $(foreach block,$(SCAN_BLOCKS_$*),--block $(block)) --out $(SCAN_SHIFT_DIR)/$*
	( $(call four_state_simulation,$(SCAN_SHIFT_DIR)/$*/files.f,scan_shift_tb,$(SCAN_SHIFT_SEED),$(SCAN_SHIFT_DIR)/$*/simulation.log) )
	@grep -E "^chain " $(SCAN_SHIFT_DIR)/$*/simulation.log
	@grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/$*/simulation.log

# A copy of the directory's netlist with one scan input tied low must fail
scan-shift-cut:
	python3 scripts/scan_shift.py --top csc_dir --netlist $(SCAN_NETLIST_csc_dir) --cut \
	  --out $(SCAN_SHIFT_DIR)/csc_dir_cut
	@if ( $(call four_state_simulation,$(SCAN_SHIFT_DIR)/csc_dir_cut/files.f,scan_shift_tb,$(SCAN_SHIFT_SEED),$(SCAN_SHIFT_DIR)/csc_dir_cut/simulation.log) ); then \
	  echo "the cut chain passed"; exit 1; \
	fi
	@grep -E "^chain " $(SCAN_SHIFT_DIR)/csc_dir_cut/simulation.log
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_SHIFT_DIR)/csc_dir_cut/simulation.log
	@echo "the cut chain failed, as it must"

# ============================================================================
# Static drop of the top with the partitions loaded at their pins
# ============================================================================
# Stands in for sign-off's drop check at the top, which feeds each partition
# at one node in its middle. The routed top and partitions, the partitions'
# views and the power runs and reports of the whole sign-off are read from
# the build. TOP_IR_FIGURES names a file of partition power and own drop
# figures that replaces their reports, for a build without their sign-off.
TOP_IR_DIR        := $(FLOW_BUILD)/top_ir
TOP_IR_ODB        ?= $(csc_top_ROUTE_RESULTS)/6_1_fill.odb
TOP_IR_SIGNOFF    ?= $(BUILD)/signoff
TOP_IR_BUMPS      ?= signoff/csc_top.bumps.toml
TOP_IR_FIGURES    ?=
TOP_IR_LOAD_PITCH ?= 5
TOP_IR_PARTITIONS := csc_bank csc_dir
TOP_IR_LEFS       := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)
TOP_IR_OPENROAD   ?= openroad

# $(call top_ir_solve,OUT_DIR,BUMPS)
define top_ir_solve
	rm -rf $(1) && mkdir -p $(1)
	python3 scripts/top_ir.py inputs --bumps $(2) --limits signoff/csc_top.limits.toml \
	  $(foreach level,$(TOP_IR_PARTITIONS),--partition $(level)=$(TOP_IR_SIGNOFF)/$(level) \
	    --layout $(level)=$($(level)_FINAL_DIR)/$(level).def --view $(level)=$(VIEWS_DIR)/$(level).lef) \
	  $(foreach lef,$(TOP_IR_LEFS),--lef $(lef)) $(if $(TOP_IR_FIGURES),--figures $(TOP_IR_FIGURES)) \
	  --cell-power $(TOP_IR_SIGNOFF)/csc_top/power/instances.tsv --load-pitch $(TOP_IR_LOAD_PITCH) --out $(1)
	TOP_IR_OUT=$(abspath $(1)) TOP_IR_ODB=$(abspath $(TOP_IR_ODB)) \
	  $(call router_script,flow/top_ir.tcl,$(1)/top_ir.log)
	@grep -E "^top-ir " $(1)/top_ir.log
	TOP_IR_OUT=$(abspath $(1)) $(TOP_IR_OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/top_ir_openroad.tcl \
	  > $(1)/top_ir_openroad.log 2>&1 || { tail -20 $(1)/top_ir_openroad.log; exit 1; }
	@grep -E "^top-ir " $(1)/top_ir_openroad.log
endef

.PHONY: top-ir top-ir-bad
top-ir:
	$(call top_ir_solve,$(TOP_IR_DIR),$(TOP_IR_BUMPS))
	python3 scripts/top_ir.py summary --out $(TOP_IR_DIR)

# One bump point a rail must miss the limit (exit 1), and a solution without
# the second solver's VSS file must stop on its inputs (exit 2)
top-ir-bad:
	$(call top_ir_solve,$(TOP_IR_DIR)_bad,tests/cases/top_ir_one_bump.toml)
	@python3 scripts/top_ir.py summary --out $(TOP_IR_DIR)_bad; status=$$?; \
	if [ $$status -ne 1 ]; then echo "one bump point a rail: exit $$status, expected 1"; exit 1; fi; \
	echo "one bump point a rail failed, as it must"
	@rm $(TOP_IR_DIR)_bad/openroad/VSS.voltage.csv
	@python3 scripts/top_ir.py summary --out $(TOP_IR_DIR)_bad; status=$$?; \
	if [ $$status -ne 2 ]; then echo "no VSS solution of the second solver: exit $$status, expected 2"; exit 1; fi; \
	echo "no VSS solution of the second solver failed, as it must"
