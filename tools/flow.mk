# ============================================================================
# flow.mk  Synthesis and layout tool invocations
# ============================================================================

SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
FLOW_HOME  ?= /opt/orfs/flow
FLOW_CORES ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,OUT_DIR,SDC,SOURCE_LIST[,BLACKBOX[,BLACKBOX_LIB[,KEEP_PATHS]]])
define synthesize
mkdir -p $(2)
FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(FLOW_CORES) SYNTH_KEEP_PATHS=$(if $(7),1,0) \
  $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(CURDIR)/$(3) $(4) $(5) $(6) > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }
grep -h 'FLOW-040\|PROOF-001' $(2)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own synthesis step is skipped (-o): synthesis has written the
# netlist and the constraints into the results folder already.
# $(call layout,LEVEL,TARGETS[,VARIABLES])
# The variables come last, so they may replace DESIGN_CONFIG too.
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_BUILD=$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_CORES) \
  -o $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
  -o $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc \
  $(3) $(2)
endef

# $(call layout_script,LEVEL,SCRIPT[,VARIABLES]) runs a Tcl script in the
# layout tool with the flow's variables of that level.
define layout_script
$(call layout,$(1),run,RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) $(3))
endef
