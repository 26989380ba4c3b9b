# ============================================================================
# flat.mk : flat timing of the top with its partitions
# ============================================================================

FLAT_DIR := $(FLOW_BUILD)/flat

FLAT_NETLISTS = $(abspath $(csc_bank_ROUTE_RESULTS)/6_final.v $(csc_dir_ROUTE_RESULTS)/6_final.v \
                  $(csc_top_ROUTE_RESULTS)/6_final.v)
FLAT_SPEFS    = - $(abspath $(csc_top_FINAL_DIR)/csc_top.spef) \
                $(foreach stage,0 1 2 3,u_bank$(stage) $(abspath $(csc_bank_FINAL_DIR)/csc_bank.spef)) \
                u_dir $(abspath $(csc_dir_FINAL_DIR)/csc_dir.spef)

# One corner a session; the summary judges both
$(FLAT_DIR)/flat_%.log: $(csc_bank_FINAL_DIR)/csc_bank.def $(csc_dir_FINAL_DIR)/csc_dir.def \
                        $(csc_top_FINAL_DIR)/csc_top.def flow/flat_timing.tcl constraints/csc_top.sdc
	mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$* FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(FLAT_SPEFS)" \
	  FLAT_SDC=$(PROJECT_ROOT)/constraints/csc_top.sdc \
	  $(call router_script,flow/flat_timing.tcl,$@.tmp) || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_DIR)/flat_slow.log $(FLAT_DIR)/flat_fast.log
	python3 scripts/flat_summary.py $^

# The same reports held to bars that no layout meets must fail
flat-timing-bad: $(FLAT_DIR)/flat_slow.log $(FLAT_DIR)/flat_fast.log
	@if python3 scripts/flat_summary.py $^ --latency-clk 100 --skew 1; then \
	  echo "the summary passed impossible bars"; exit 1; \
	fi
	@echo "the summary failed impossible bars, as it must"

# Hand-written logs: the top's reference registers pass, a bank's flip-flop
# as the SS reference fails, and a log without reference lines is unread
FLAT_CASES := flat_slow_top_reference.log:0 flat_slow_bank_reference.log:1 flat_slow_no_reference.log:2

.PHONY: flat-timing-cases
flat-timing-cases:
	@status=0; \
	for entry in $(FLAT_CASES); do \
	  IFS=: read -r file expected <<< "$$entry"; \
	  python3 scripts/flat_summary.py tests/cases/$$file tests/cases/flat_fast_top_reference.log > /dev/null; \
	  result=$$?; \
	  if [ $$result -eq $$expected ]; then echo "case $$file: exit $$result as expected"; \
	  else echo "case $$file: exit $$result, expected $$expected"; status=1; fi; \
	done; \
	exit $$status

# Clock insertion delay by level and sink class at SS, for the latency
# budget table of the specification
$(FLAT_DIR)/clock_classes_%.log: $(csc_bank_FINAL_DIR)/csc_bank.def $(csc_dir_FINAL_DIR)/csc_dir.def \
                                 $(csc_top_FINAL_DIR)/csc_top.def flow/flat_clock_classes.tcl constraints/csc_top.sdc
	mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$* FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEFS="$(FLAT_SPEFS)" \
	  FLAT_SDC=$(PROJECT_ROOT)/constraints/csc_top.sdc \
	  $(call router_script,flow/flat_clock_classes.tcl,$@.tmp) || { tail -20 $@.tmp; exit 1; }
	grep -q "^CLASS end" $@.tmp || { echo "no class report in $@.tmp"; exit 1; }
	mv $@.tmp $@

.PHONY: flat-clock-classes
flat-clock-classes: $(FLAT_DIR)/clock_classes_slow.log
	grep "^CLASS" $<
