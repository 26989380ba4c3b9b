# ============================================================================
# checks.mk : layout metrics of every level
# ============================================================================

.PHONY: layout-metrics layout-metrics-cases

# ============================================================================
# Layout metrics
# ============================================================================
# Placed DEFs by default. A routed one is given by LAYOUT_DEF_LEVEL, such as
# LAYOUT_DEF_csc_bank=build/flow/csc_bank/final/csc_bank.def.
LAYOUT_DEF_csc_bank ?= $(BUILD)/flow/csc_bank/place/csc_bank.def
LAYOUT_DEF_csc_dir  ?= $(BUILD)/flow/csc_dir/place/csc_dir.def
LAYOUT_DEF_csc_top  ?= $(BUILD)/flow/csc_top/place/csc_top.def
LAYOUT_LEFS_csc_top := $(BUILD)/flow/views/csc_bank.lef $(BUILD)/flow/views/csc_dir.lef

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
