# ============================================================================
# Makefile : build, check and sign off every level
# ============================================================================

SHELL      := /bin/bash
BUILD      := build
LEVELS     := csc_bank csc_dir csc_top
THREADS    ?= 4

-include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
-include flow/flat.mk
-include scripts/checks.mk
-include tools/views.mk
-include flow/views.mk

.PHONY: help model bench ci signoff-quick xcheck

help:
	@echo "make ci            checks run on every landing"
	@echo "make model         protocol and pipeline models (outside CI)"
	@echo "make bench         every testbench run in the simulator"
	@echo "make signoff       every level from a clean checkout to sign-off"
	@echo "make views         hand-off views of the routed levels in build/views"

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
MODELS := $(wildcard model/murphi/*.m)

model: $(MODELS)
	@mkdir -p $(BUILD)/model
	@status=0; \
	for m in $(MODELS); do \
	  name=$$(basename $$m .m); \
	  rumur --threads $(THREADS) --output $(BUILD)/model/$$name.c $$m || status=1; \
	  cc -O2 -mcx16 -o $(BUILD)/model/$$name $(BUILD)/model/$$name.c -lpthread || status=1; \
	  timeout 300 $(BUILD)/model/$$name > $(BUILD)/model/$$name.log 2>&1; \
	  rc=$$?; tail -5 $(BUILD)/model/$$name.log; \
	  if [ $$rc -ne 0 ]; then echo "MODEL FAIL $$name (exit $$rc)"; status=1; else echo "MODEL PASS $$name"; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Sign-off checks of the sources
# ----------------------------------------------------------------------------
SIGNOFF_SOURCE_CHECKS ?= lock,design,bench,mutants,coverage

signoff-quick:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_SOURCE_CHECKS) \
	    --out $(BUILD)/signoff/$$level.quick || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bump feed points of the top, for sign-off's drop check
# ----------------------------------------------------------------------------
# The specification's pitch of 38 um per rail, on the top's M9 straps
.PHONY: bumps
bumps: $(BUILD)/flow/csc_top/place/csc_top.def
	python3 scripts/bumps.py $< signoff/csc_top.bumps.toml --pitch 38

# ----------------------------------------------------------------------------
# Checks run on every landing
# ----------------------------------------------------------------------------
# Steps run side by side on CI_CORES cores, each on the thread count after
# its name. Every level's source checks build and run the whole testbench,
# so the bank and the directory take nearly as long as the top, which gets
# two threads more for its larger mutant proofs. The layout steps share four
# cores: synthesis, the bank's placement and its equivalence, then the early
# checks and the quick checks.
# The placement of the directory and the top, their views and scan shift on
# the placed netlists run in make signoff.
CI_DIR               := $(BUILD)/ci
CI_CORES             ?= 15
CI_SOURCE_j_csc_top  ?= 5
CI_SOURCE_j_csc_bank ?= 3
CI_SOURCE_j_csc_dir  ?= 3
CI_EARLY_j_csc_bank  ?= 4
CI_EARLY_j_csc_dir   ?= 2
CI_EARLY_j_csc_top   ?= 2

# The layout tools' thread count is part of the placement's inputs, so every
# step that reads the placed bank is given the same count. It differs from
# the default of make place-csc_bank, whose layout is then made anew.
CI_FLOW_THREADS      ?= 4
CI_MAKE               = $(MAKE) --no-print-directory FLOW_THREADS=$(CI_FLOW_THREADS)

# $(call ci_sources,LEVEL)
ci_sources = sources-$(1):$(CI_SOURCE_j_$(1))=signoff run signoff/$(1).toml --only $(SIGNOFF_SOURCE_CHECKS) \
               -j $(CI_SOURCE_j_$(1)) --out $(BUILD)/signoff/$(1).ci

# $(call ci_early,LEVEL,DATABASE,AFTER)
ci_early = early-$(1):$(CI_EARLY_j_$(1)):$(3)=signoff run signoff/$(1).toml --early $(2) \
             -j $(CI_EARLY_j_$(1)) --out $(BUILD)/signoff/$(1).early

ci:
	scripts/run_checks.sh --cores $(CI_CORES) $(CI_DIR) \
	  "$(call ci_sources,csc_top)" \
	  "$(call ci_sources,csc_bank)" \
	  "$(call ci_sources,csc_dir)" \
	  "synthesis:$(CI_FLOW_THREADS)=$(CI_MAKE) synth-csc_bank synth-csc_dir synth-csc_top" \
	  "placement-csc_bank:$(CI_FLOW_THREADS):synthesis=$(CI_MAKE) place-csc_bank" \
	  "equivalence-csc_bank:$(CI_FLOW_THREADS):placement-csc_bank=$(CI_MAKE) equivalence-bank-placed" \
	  "$(call ci_early,csc_bank,$(BUILD)/flow/csc_bank/place/csc_bank.def,placement-csc_bank)" \
	  "$(call ci_early,csc_dir,$(BUILD)/flow/csc_dir/synth/csc_dir.v,synthesis)" \
	  "$(call ci_early,csc_top,$(BUILD)/flow/csc_top/synth/csc_top.v,synthesis)" \
	  "floorplan-csc_bank:1:placement-csc_bank=$(CI_MAKE) check-floorplan-csc_bank" \
	  "layout-metrics-csc_bank:1:placement-csc_bank=$(CI_MAKE) layout-metrics LEVELS=csc_bank" \
	  "xcheck:1=$(CI_MAKE) xcheck xcheck-bad" \
	  "bench-miss-table:1=$(CI_MAKE) bench-miss-table" \
	  "reset-crossing:1=$(CI_MAKE) reset-crossing" \
	  "reset-crossing-bad:1=$(CI_MAKE) reset-crossing-bad" \
	  "flat-timing-cases:1=$(CI_MAKE) flat-timing-cases" \
	  "layout-metrics-cases:1=$(CI_MAKE) layout-metrics-cases" \
	  "floorplan-cases:1=$(CI_MAKE) floorplan-cases"

# ----------------------------------------------------------------------------
# Every level to GDS, sign-off and the project's own checks
# ----------------------------------------------------------------------------
# The placed levels come first, with the checks that make ci leaves to this
# target. The partitions are then routed, the top reads their routed views,
# and the whole sign-off runs one level at a time, each writing its figures
# to runs/signoff.csv. The partitions' routed slack by port group is
# reported against their budgets. Each step runs even after a failure, and
# the last line counts them.
SIGNOFF_DIR   := $(BUILD)/signoff_all
ROUTED_DEFS    = LAYOUT_DEF_csc_bank=$(csc_bank_FINAL_DIR)/csc_bank.def \
                 LAYOUT_DEF_csc_dir=$(csc_dir_FINAL_DIR)/csc_dir.def \
                 LAYOUT_DEF_csc_top=$(csc_top_FINAL_DIR)/csc_top.def
ROUTED_NETLISTS = SCAN_NETLIST_csc_bank=$(csc_bank_ROUTE_RESULTS)/6_final.v \
                  SCAN_NETLIST_csc_dir=$(csc_dir_ROUTE_RESULTS)/6_final.v \
                  SCAN_NETLIST_csc_top=$(csc_top_ROUTE_RESULTS)/6_final.v

.PHONY: signoff
signoff:
	scripts/run_checks.sh $(SIGNOFF_DIR) \
	  "placement=$(MAKE) --no-print-directory place-csc_bank place-csc_dir views-csc_bank views-csc_dir place-csc_top" \
	  "placed-floorplan=$(MAKE) --no-print-directory check-floorplan-csc_bank check-floorplan-csc_dir check-floorplan-csc_top" \
	  "placed-layout-metrics=$(MAKE) --no-print-directory layout-metrics" \
	  "placed-scan-shift=$(MAKE) --no-print-directory scan-shift scan-shift-cut" \
	  "early-csc_dir=signoff run signoff/csc_dir.toml --early $(BUILD)/flow/csc_dir/place/csc_dir.def -j $(THREADS) --out $(BUILD)/signoff/csc_dir.early_placed" \
	  "early-csc_top=signoff run signoff/csc_top.toml --early $(BUILD)/flow/csc_top/place/csc_top.def -j $(THREADS) --out $(BUILD)/signoff/csc_top.early_placed" \
	  "layout-csc_bank=$(MAKE) --no-print-directory final-csc_bank routed-views-csc_bank" \
	  "layout-csc_dir=$(MAKE) --no-print-directory final-csc_dir routed-views-csc_dir" \
	  "layout-csc_top=$(MAKE) --no-print-directory final-csc_top" \
	  "flat-timing=$(MAKE) --no-print-directory flat-timing flat-timing-bad flat-timing-cases flat-clock-classes" \
	  "port-slack=$(MAKE) --no-print-directory port-slack-csc_bank port-slack-csc_dir" \
	  "layout-metrics=$(MAKE) --no-print-directory layout-metrics $(ROUTED_DEFS)" \
	  "scan-shift=$(MAKE) --no-print-directory scan-shift $(ROUTED_NETLISTS)" \
	  "xcheck=$(MAKE) --no-print-directory xcheck xcheck-bad" \
	  "reset-crossing=$(MAKE) --no-print-directory reset-crossing reset-crossing-bad" \
	  "views=$(MAKE) --no-print-directory views views-check-bad" \
	  "signoff-csc_bank=signoff run signoff/csc_bank.toml -j $(THREADS) --record --out $(BUILD)/signoff/csc_bank" \
	  "signoff-csc_dir=signoff run signoff/csc_dir.toml -j $(THREADS) --record --out $(BUILD)/signoff/csc_dir" \
	  "signoff-csc_top=signoff run signoff/csc_top.toml -D bank_views=$(csc_bank_ROUTED_VIEWS) -D dir_views=$(csc_dir_ROUTED_VIEWS) -j $(THREADS) --record --out $(BUILD)/signoff/csc_top" \
	  "top-ir=$(MAKE) --no-print-directory top-ir top-ir-bad"

# ----------------------------------------------------------------------------
# Four-state check of the control outputs after reset
# ----------------------------------------------------------------------------
XCHECK_SEEDS ?= 1 2 3
# A copy of the RTL whose memory link FIFO read pointer has no reset
XCHECK_BAD   := xcheck_no_read_pointer_reset

.PHONY: xcheck-bad

xcheck:
	@mkdir -p $(BUILD)/xcheck
	@for seed in $(XCHECK_SEEDS); do \
	  log=$(BUILD)/xcheck/seed$$seed.log; \
	  $(call four_state_run,tb/xcheck.f,csc_xcheck_tb,$$seed,$$log); status=$$?; \
	  tail -3 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "^XCHECK PASS" $$log; then \
	    echo "xcheck: FAIL on seed $$seed (exit $$status, log $$log)"; exit 1; \
	  fi; \
	done

# Passes only where the copy fails with unknown control outputs
xcheck-bad:
	@copy=$(BUILD)/xcheck/$(XCHECK_BAD); \
	rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	if ! patch -s -p1 -d $$copy < tests/cases/$(XCHECK_BAD).patch; then \
	  echo "$(XCHECK_BAD): the patch did not apply"; exit 1; \
	fi; \
	( cd $$copy && $(call four_state_run,tb/xcheck.f,csc_xcheck_tb,1,run.log) ); status=$$?; \
	grep "XCHECK FAIL" $$copy/run.log; \
	if [ $$status -ne 0 ] && grep -q "XCHECK FAIL: control outputs unknown" $$copy/run.log; then \
	  echo "$(XCHECK_BAD): failed as it must"; \
	else \
	  echo "$(XCHECK_BAD): FAIL, the check did not fail on this copy (exit $$status, log $$copy/run.log)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# miss_chain at the largest miss table
# ----------------------------------------------------------------------------
MISS_TABLE_ENTRIES ?= 12
MISS_TABLE_SEED    ?= 1

.PHONY: bench-miss-table

bench-miss-table:
	@mkdir -p $(BUILD)/bench-miss-table
	@log=$(BUILD)/bench-miss-table/miss_chain.log; \
	$(call simulation_run,tb/bench.f,csc_tb,$(MISS_TABLE_SEED),$$log,-D CSC_MISS_ENTRIES=$(MISS_TABLE_ENTRIES) +test=miss_chain); status=$$?; \
	grep "latency at most\|^BENCH PASS\|^BENCH FAIL" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then \
	  echo "bench-miss-table: FAIL at MISS_ENTRIES = $(MISS_TABLE_ENTRIES) (exit $$status, log $$log)"; exit 1; \
	fi; \
	echo "bench-miss-table: miss_chain passed at MISS_ENTRIES = $(MISS_TABLE_ENTRIES)"

# ----------------------------------------------------------------------------
# Reset crossings: one domain reset alone while the other runs
# ----------------------------------------------------------------------------
RESET_CROSSING_DIR   := $(BUILD)/reset-crossing
RESET_CROSSING_CASES := 40
# Copies of the RTL without one block, each with the reset whose cases must fail
RESET_CROSSING_BAD   := reset_crossing_no_core_block:rst_n \
                        reset_crossing_no_register_block:s_axi_aresetn

.PHONY: reset-crossing reset-crossing-bad

reset-crossing:
	@mkdir -p $(RESET_CROSSING_DIR)
	@$(call four_state_run,tb/reset_crossing.f,csc_reset_crossing_tb,1,$(RESET_CROSSING_DIR)/design.log); \
	status=$$?; log=$(RESET_CROSSING_DIR)/design.log; \
	grep "^RESET-CROSSING case" $$log | grep -v "PASS$$"; \
	grep "RESET-CROSSING PASS\|RESET-CROSSING FAIL" $$log; \
	if [ $$status -ne 0 ] || ! grep -q "^RESET-CROSSING PASS: $(RESET_CROSSING_CASES) cases" $$log; then \
	  echo "reset-crossing: FAIL (exit $$status, log $$log)"; exit 1; \
	fi; \
	echo "reset-crossing: $(RESET_CROSSING_CASES) cases passed"

# Passes only where every copy fails in its own reset's cases
reset-crossing-bad:
	@status=0; \
	for entry in $(RESET_CROSSING_BAD); do \
	  name=$${entry%%:*}; reset=$${entry#*:}; copy=$(RESET_CROSSING_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	  if ! patch -s -p1 -d $$copy < tests/cases/$$name.patch; then \
	    echo "$$name: the patch did not apply"; status=1; continue; \
	  fi; \
	  ( cd $$copy && $(call four_state_run,tb/reset_crossing.f,csc_reset_crossing_tb,1,run.log) ); run=$$?; \
	  failed=$$(grep -c "^RESET-CROSSING case .* $$reset .* FAIL" $$copy/run.log); \
	  others=$$(grep "^RESET-CROSSING case" $$copy/run.log | grep -v " $$reset " | grep -c " FAIL"); \
	  grep "RESET-CROSSING FAIL" $$copy/run.log; \
	  if [ $$run -ne 0 ] && grep -q "RESET-CROSSING FAIL: " $$copy/run.log && [ $$failed -gt 0 ]; then \
	    echo "$$name: $$failed cases of $$reset failed as they must ($$others of the other reset)"; \
	  else \
	    echo "$$name: FAIL, the test did not fail on this copy (exit $$run, log $$copy/run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
