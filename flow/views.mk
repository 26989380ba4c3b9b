# ============================================================================
# views.mk : hand-off views of the top and its partitions
# ============================================================================

VIEWS_OUT     := $(BUILD)/views
VIEWS_WORK    := $(VIEWS_OUT)/work
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift
PLATFORM_LEF  := $(FLOW_HOME)/platforms/asap7/lef
PLATFORM_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SRAMs of each level and their placements, partitions counted in
SRAMS_csc_bank  := fakeram_256x64 fakeram_256x128
SRAMS_csc_dir   := fakeram_256x128
SRAMS_csc_top   := fakeram7_64x256
PLACED_csc_bank := fakeram_256x128=4 fakeram_256x64=1
PLACED_csc_dir  := fakeram_256x128=2
PLACED_csc_top  := csc_bank=4 csc_dir=1 fakeram_256x128=18 fakeram_256x64=4 fakeram7_64x256=2

VIEW_FILES = $(addprefix $(VIEWS_OUT)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                                                  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views views-check views-check-bad
views: $(foreach level,csc_top csc_bank csc_dir,$(call VIEW_FILES,$(level)))
	python3 scripts/check_views.py $(VIEWS_OUT) csc_top csc_bank csc_dir

views-check:
	python3 scripts/check_views.py $(VIEWS_OUT) csc_top csc_bank csc_dir

# The directory's views with its netlist emptied and its fast view taken
# away must fail
views-check-bad:
	rm -rf $(VIEWS_WORK)/bad && mkdir -p $(VIEWS_WORK)/bad/csc_dir
	for file in $(abspath $(VIEWS_OUT))/csc_dir/*; do ln -s $$file $(VIEWS_WORK)/bad/csc_dir/; done
	rm $(VIEWS_WORK)/bad/csc_dir/csc_dir.v $(VIEWS_WORK)/bad/csc_dir/csc_dir_fast.lib
	touch $(VIEWS_WORK)/bad/csc_dir/csc_dir.v
	@if python3 scripts/check_views.py $(VIEWS_WORK)/bad csc_dir; then \
	  echo "the check passed a missing and an empty view"; exit 1; \
	fi
	@echo "the check failed a missing and an empty view, as it must"

# ============================================================================
# Rules of one level
# ============================================================================
# The final layout is taken as it stands, by the content of its files, and
# make final-LEVEL builds it. The views never start a layout stage, because
# the top's route stamp holds the absolute path of its router settings and
# would lay the top out again in any other checkout.
define view_rules

$(1)_FINAL_FILES := $$($(1)_ROUTE_RESULTS)/6_final.odb $$($(1)_ROUTE_RESULTS)/6_final.v \
                    $$($(1)_FINAL_DIR)/$(1).def $$($(1)_FINAL_DIR)/$(1).spef $$($(1)_FINAL_DIR)/$(1).gds

$(VIEWS_WORK)/$(1)/layout.sha: FORCE
	@for file in $$($(1)_FINAL_FILES); do \
	  test -s $$$$file || { echo "$$$$file is missing: make final-$(1) builds it"; exit 1; }; \
	done
	@$$(call content_stamp,$$@,$$($(1)_FINAL_FILES),$(TOOL_VERSIONS))

# Constraints without the driving cells, which the chip's own cells replace
$(VIEWS_WORK)/$(1)/$(1).sdc: constraints/$(1).sdc
	mkdir -p $$(dir $$@)
	grep -v '^set_driving_cell' $$< > $$@

# Netlist and parasitics. ASAP7's extraction rules have one corner, so each
# corner's file holds the same extraction.
$(VIEWS_OUT)/$(1)/$(1).v: $(VIEWS_WORK)/$(1)/layout.sha
	mkdir -p $$(dir $$@)
	cp $$($(1)_ROUTE_RESULTS)/6_final.v $$@

$(VIEWS_OUT)/$(1)/$(1)_%.spef: $(VIEWS_WORK)/$(1)/layout.sha
	mkdir -p $$(dir $$@)
	cp $$($(1)_FINAL_DIR)/$(1).spef $$@

# Constraints of each mode as the session resolves them
$(VIEWS_OUT)/$(1)/$(1)_%.sdc: $(VIEWS_WORK)/$(1)/layout.sha $(VIEWS_WORK)/$(1)/$(1).sdc flow/write_view_sdc.tcl \
                              $$(VIEW_LIBS_$(1))
	mkdir -p $$(dir $$@) $(VIEWS_WORK)/logs
	FINAL_ODB=$$(abspath $$($(1)_ROUTE_RESULTS))/6_final.odb FINAL_SPEF=$$(abspath $$($(1)_FINAL_DIR))/$(1).spef \
	  VIEW_LIBS="$$(abspath $$(VIEW_LIBS_$(1)))" VIEW_SDC=$$(abspath $(VIEWS_WORK)/$(1)/$(1).sdc) \
	  VIEW_MODE=$$* VIEW_OUT=$$(abspath $$@) \
	  $$(call view_script,flow/write_view_sdc.tcl,$(VIEWS_WORK)/logs/$(1)_$$*_sdc.log)

# GDS with the SRAMs' abstracts, and the partitions' own merged GDS at the top
$(VIEWS_OUT)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/layout.sha scripts/merge_views_gds.py $$(GDS_BLOCKS_$(1))
	mkdir -p $$(dir $$@) $(VIEWS_WORK)/logs
	$(PYTHON_EXE) scripts/merge_views_gds.py $$($(1)_FINAL_DIR)/$(1).gds $$@ \
	  $$(foreach block,$$(GDS_BLOCKS_$(1)),--block $$(block)) \
	  $(foreach sram,$(SRAMS_$(1)),--macro-lef $(PLATFORM_LEF)/$(sram).lef) \
	  --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach placed,$(PLACED_$(1)),--expect $(placed)) > $(VIEWS_WORK)/logs/$(1)_gds.log 2>&1 \
	  || { cat $(VIEWS_WORK)/logs/$(1)_gds.log; exit 1; }
	@cat $(VIEWS_WORK)/logs/$(1)_gds.log

endef

# Libraries of the constraint sessions
VIEW_LIBS_csc_bank := $(PLATFORM_LIB)/fakeram_256x64.lib $(PLATFORM_LIB)/fakeram_256x128.lib
VIEW_LIBS_csc_dir  := $(PLATFORM_LIB)/fakeram_256x128.lib
VIEW_LIBS_csc_top  := $(PLATFORM_LIB)/fakeram7_64x256.lib $(csc_bank_ROUTED_VIEWS)/csc_bank_slow.lib \
                      $(csc_dir_ROUTED_VIEWS)/csc_dir_slow.lib

GDS_BLOCKS_csc_top := $(VIEWS_OUT)/csc_bank/csc_bank.gds $(VIEWS_OUT)/csc_dir/csc_dir.gds

$(foreach level,csc_top csc_bank csc_dir,$(eval $(call view_rules,$(level))))

# ============================================================================
# Partitions: the routed views
# ============================================================================
$(foreach level,csc_bank csc_dir,$(eval \
  $(VIEWS_OUT)/$(level)/$(level)_%.lib: $($(level)_ROUTED_VIEWS)/$(level)_%.lib ; \
	mkdir -p $$(dir $$@) && cp $$< $$@))

$(foreach level,csc_bank csc_dir,$(eval \
  $(VIEWS_OUT)/$(level)/$(level).lef: $($(level)_ROUTED_VIEWS)/$(level).lef ; \
	mkdir -p $$(dir $$@) && cp $$< $$@))

# ============================================================================
# Top: abstract and timing model, one corner a session
# ============================================================================
# The partitions come in by their routed views of the same corner.
$(VIEWS_OUT)/csc_top/csc_top_%.lib: $(VIEWS_WORK)/csc_top/layout.sha $(VIEWS_WORK)/csc_top/csc_top.sdc \
                                    flow/write_top_abstract.tcl \
                                    $(csc_bank_ROUTED_VIEWS)/csc_bank_%.lib $(csc_dir_ROUTED_VIEWS)/csc_dir_%.lib
	mkdir -p $(dir $@) $(VIEWS_WORK)/logs
	FINAL_ODB=$(abspath $(csc_top_ROUTE_RESULTS))/6_final.odb FINAL_SPEF=$(abspath $(csc_top_FINAL_DIR))/csc_top.spef \
	  BANK_VIEWS=$(abspath $(csc_bank_ROUTED_VIEWS)) DIR_VIEWS=$(abspath $(csc_dir_ROUTED_VIEWS)) \
	  VIEW_SDC=$(abspath $(VIEWS_WORK)/csc_top/csc_top.sdc) VIEW_LEF=$(abspath $(VIEWS_OUT))/csc_top/csc_top.lef \
	  VIEW_LIB=$(abspath $@) VIEW_NAME=csc_top VIEW_CORNER=$* \
	  $(call view_script,flow/write_top_abstract.tcl,$(VIEWS_WORK)/logs/csc_top_$*.log)
	@grep -E "^mean clk arrival" $(VIEWS_WORK)/logs/csc_top_$*.log

$(VIEWS_OUT)/csc_top/csc_top.lef: $(VIEWS_OUT)/csc_top/csc_top_slow.lib

# ============================================================================
# Tables of the integration notes
# ============================================================================
# VIEWS_SOURCE names the layout that the views were written from, such as
# "the layout of commit 4746d64".
VIEWS_DOC    := doc/integration_views.rst
VIEWS_SOURCE ?= the layout in $(BUILD)
CORNER_slow  := SS
CORNER_typical := TT
CORNER_fast  := FF

.PHONY: views-doc
views-doc: $(VIEWS_OUT)/csc_top/csc_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/csc_top/csc_top_$(corner).lib)
	python3 scripts/view_tables.py $(VIEWS_OUT)/csc_top/csc_top.lef --source "$(VIEWS_SOURCE)" \
	  $(foreach corner,$(VIEW_CORNERS),--lib $(CORNER_$(corner))=$(VIEWS_OUT)/csc_top/csc_top_$(corner).lib \
	    --log $(CORNER_$(corner))=$(VIEWS_WORK)/logs/csc_top_$(corner).log) -o $(VIEWS_DOC)
