# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence commands
# ============================================================================

# Programs
SYNTHESIS_EXE    := gatesyn
ROUTER_EXE       := $(shell command -v laypnr)
SIMULATOR_EXE    := poppy
EQUIVALENCE_EXE  := eqcheck

TOOLS_DIR        := tools
ASAP7_DIR        := $(FLOW_HOME)/platforms/asap7

# Versions, part of every stage's content stamp
TOOL_VERSIONS    := $(shell $(SYNTHESIS_EXE) --version 2>/dev/null; $(ROUTER_EXE) -version 2>/dev/null; $(EQUIVALENCE_EXE) --version 2>/dev/null)

# ============================================================================
# Synthesis
# ============================================================================
# $(call synthesize,LEVEL,OUT_DIR,SDC,BLACKBOXES,SOURCES)
synthesize = SYNTH_THREADS=$(FLOW_THREADS) $(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl \
               $(1) $(2) $(3) '$(4)' $(5) > $(2)/synthesis.log 2>&1 \
             || { tail -20 $(2)/synthesis.log; exit 1; }

SYNTHESIS_INPUTS := $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

# ============================================================================
# Layout
# ============================================================================
# The router runs the stock flow's steps and the project's layout scripts.
ROUTER_FLOW      = OPENROAD_EXE=$(ROUTER_EXE)

# Router settings that a level's route hooks source, where a level has them
ROUTER_SETTINGS_csc_top := $(abspath $(TOOLS_DIR)/router_top.tcl)

# $(call router_script,SCRIPT,LOG)
router_script = $(ROUTER_EXE) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 \
                || { tail -20 $(2); exit 1; }

# ============================================================================
# Equivalence
# ============================================================================
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT, \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                      $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                    $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib \
                    $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# $(call equivalence_reference,TOP,OUT_FILE,SOURCES,REMOVED_OUTPUTS)
equivalence_reference = $(SYNTHESIS_EXE) ref --top $(1) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) \
                          $(foreach port,$(4),--remove-port $(port)) -o $(2) $(3)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))

# $(call equivalence_job,TOP,NETLIST,WORK_DIR,HINTS): the job file from its template
equivalence_job = sed -e "s|@TOP@|$(1)|g" -e "s|@NETLIST@|$(2)|g" -e "s|@HINTS@|$(4)|" \
                      -e "s|@LIBS@|$(EQUIVALENCE_LIB_LIST)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
                      $(TOOLS_DIR)/eqcheck_job.yaml > $(3)/job.yaml

# $(call equivalence_check,WORK_DIR)
equivalence_check = cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > check.log 2>&1; \
                    status=$$?; tail -5 $(1)/check.log; exit $$status

EQUIVALENCE_INPUTS := $(TOOLS_DIR)/eqcheck_job.yaml $(TOOLS_DIR)/tools.mk

# ============================================================================
# Four-state simulation
# ============================================================================
# $(call four_state_simulation,FILE_LIST,TOP,SEED,LOG)
four_state_simulation = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1; \
                        status=$$?; tail -3 $(4); exit $$status

# $(call four_state_run,FILE_LIST,TOP,SEED,LOG): the same on one simulation
# thread and one build thread, leaving the judging to the caller
four_state_run = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 > $(4) 2>&1

# $(call simulation_run,FILE_LIST,TOP,SEED,LOG,WORDS): as four_state_run, with
# defines (-D NAME=VALUE) and plusargs given in WORDS
simulation_run = $(SIMULATOR_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 1 --build-threads 1 $(5) > $(4) 2>&1
