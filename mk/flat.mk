# ============================================================================
# flat.mk  Flat timing across both levels, and their summed IR drop
# ============================================================================

FLAT_BUILD   := $(GRADE_BUILD)/flat
FLAT_FLOW    := $(FLOW_BUILD)
FLAT_SIGNOFF := $(CURDIR)/build/signoff
FLAT_KIT     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Clock tree budgets at SS. The specification bounds no utilization, so that
# figure only has to fit the core.
FLAT_CORE_INSERTION_PS   ?= 600
FLAT_CSR_INSERTION_PS    ?= 700
FLAT_SKEW_PS             ?= 100
FLAT_UTILIZATION_MAX_PCT ?= 100
FLAT_SLICE_COPIES        ?= 8
FLAT_PATH_COUNT          ?= 5
FLAT_MACRO_CELLS         ?= fakeregfile_*

# The grade and revision b are timed as their views and sign-off time
# them, each gate input alone. Release 1.2's figures were taken with the
# timer's default.
FLAT_TIMER_TCL ?= $(if $(GRADE)$(REVISION),$(CURDIR)/tools/gate_inputs.tcl)

# A layout run holds its level's lock for the whole run.
FLAT_LOCK_WAIT_S ?= 1800

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# $(call flat_liberty,SS|FF)
flat_liberty = $(foreach flavour,LVT RVT SLVT, \
                 $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
                 $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
                 $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
                 $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
                 $(FLAT_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz) \
               $(FLAT_KIT)/lib/NLDM/fakeregfile_128x64.lib

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------
# In order of preference: the netlist and parasitics of a whole sign-off
# run, the flow's routed netlist and extraction, and placement estimates on
# the latest database. Clocks are propagated once both levels have a tree.
# The choice is made once and handed to each sub-make, because the flow may
# move on while this runs.
# The metal revisions pair a top variant with a slice of another name, so
# each level may take a variant of its own.
FLAT_VARIANT ?= base
FLAT_VARIANT_txr_slice ?= $(FLAT_VARIANT)
FLAT_VARIANT_txr_top   ?= $(FLAT_VARIANT)
flat_results  = $(FLAT_FLOW)/$(1)/results/asap7/$(1)/$(FLAT_VARIANT_$(1))
flat_out      = $(FLAT_SIGNOFF_DIR_$(1))
flat_latest   = $(firstword $(wildcard $(addprefix $(call flat_results,$(1))/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
flat_choose   = $(strip \
  $(if $(and $(wildcard $(call flat_out,$(1))/layout/final.v), \
             $(wildcard $(call flat_out,$(1))/parasitics/SS.spef), \
             $(wildcard $(call flat_out,$(1))/parasitics/FF.spef)),signoff, \
  $(if $(and $(wildcard $(call flat_results,$(1))/6_final.odb), \
             $(wildcard $(call flat_results,$(1))/6_final.spef)),routed, \
  $(if $(filter-out %/3_place.odb,$(call flat_latest,$(1))),estimated, \
  $(if $(call flat_latest,$(1)),placed,missing)))))

# A sign-off run under another name is given by its folder.
FLAT_SIGNOFF_DIR_txr_slice ?= $(FLAT_SIGNOFF)/txr_slice$(GRADE_SUFFIX)
FLAT_SIGNOFF_DIR_txr_top   ?= $(FLAT_SIGNOFF)/txr_top$(GRADE_SUFFIX)

FLAT_SOURCE_txr_slice   := $(call flat_choose,txr_slice)
FLAT_SOURCE_txr_top     := $(call flat_choose,txr_top)
FLAT_DATABASE_txr_slice := $(call flat_latest,txr_slice)
FLAT_DATABASE_txr_top   := $(call flat_latest,txr_top)
FLAT_CHOICE = FLAT_SOURCE_txr_slice=$(FLAT_SOURCE_txr_slice) FLAT_SOURCE_txr_top=$(FLAT_SOURCE_txr_top) \
              FLAT_DATABASE_txr_slice=$(FLAT_DATABASE_txr_slice) FLAT_DATABASE_txr_top=$(FLAT_DATABASE_txr_top) \
              FLAT_SIGNOFF_DIR_txr_slice=$(FLAT_SIGNOFF_DIR_txr_slice) FLAT_SIGNOFF_DIR_txr_top=$(FLAT_SIGNOFF_DIR_txr_top)

flat_netlist  = $(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(call flat_out,$(1))/layout/final.v,$(FLAT_BUILD)/$(1).v)
flat_spef     = $(strip $(if $(filter signoff,$(FLAT_SOURCE_$(1))),$(call flat_out,$(1))/parasitics/$(3).spef, \
                  $(if $(filter routed,$(FLAT_SOURCE_$(1))),$(call flat_results,$(1))/6_final.spef,$(FLAT_BUILD)/$(1).spef)))
flat_describe = $(strip $(1): $(if $(filter signoff,$(FLAT_SOURCE_$(1))),final.v and SS and FF SPEF of the sign-off run in $(notdir $(call flat_out,$(1))), \
                  $(notdir $(FLAT_DATABASE_$(1))) of the flow with \
                  $(if $(filter routed,$(FLAT_SOURCE_$(1))),its extracted 6_final.spef,placement estimates)))

FLAT_CLOCKS = $(if $(filter placed missing,$(FLAT_SOURCE_txr_slice) $(FLAT_SOURCE_txr_top)),ideal,propagated)
FLAT_SOURCE = $(call flat_describe,txr_slice); $(call flat_describe,txr_top)

.PHONY: flat-inputs flat-level flat-timing flat-timing-fail flat-timing-annotation-fail

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Utilization of each level, and its netlist (and placement estimates) read
# from the database under the level's lock.
flat-level:
	@$(call flat_run,$(FLAT_BUILD)/$(FLAT_LEVEL).level.log,FLAT_STEP=level FLAT_LEVEL=$(FLAT_LEVEL) \
	  FLAT_OUT=$(FLAT_BUILD) FLAT_DATABASE=$(FLAT_DATABASE_$(FLAT_LEVEL)) \
	  FLAT_SLOW_LIBERTY="$(strip $(call flat_liberty,SS))" \
	  FLAT_ESTIMATE=$(if $(filter estimated placed,$(FLAT_SOURCE_$(FLAT_LEVEL))),1,0) \
	  FLAT_RC_SCRIPT=$(FLAT_KIT)/setRC.tcl FLAT_UTILIZATION_MAX_PCT=$(FLAT_UTILIZATION_MAX_PCT))

flat-inputs:
	rm -rf $(FLAT_BUILD)
	mkdir -p $(FLAT_BUILD)
	status=0; \
	for level in txr_slice txr_top; do \
	  $(call dry_lock,$(FLAT_FLOW)/$$level.lock,-w $(FLAT_LOCK_WAIT_S)) \
	    $(MAKE) --no-print-directory flat-level FLAT_LEVEL=$$level $(FLAT_CHOICE) || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# $(call flat_timing_vars,MODE)
flat_timing_vars = FLAT_STEP=timing FLAT_MODE=$(1) FLAT_SDC=$(CURDIR)/constraints/txr_top.$(1).sdc \
  FLAT_TOP_NETLIST=$(call flat_netlist,txr_top) FLAT_SLICE_NETLIST=$(call flat_netlist,txr_slice) \
  FLAT_TOP_SPEF_SLOW=$(call flat_spef,txr_top,slow,SS) FLAT_TOP_SPEF_FAST=$(call flat_spef,txr_top,fast,FF) \
  FLAT_SLICE_SPEF_SLOW=$(call flat_spef,txr_slice,slow,SS) FLAT_SLICE_SPEF_FAST=$(call flat_spef,txr_slice,fast,FF) \
  FLAT_SLOW_LIBERTY="$(strip $(call flat_liberty,SS))" FLAT_FAST_LIBERTY="$(strip $(call flat_liberty,FF))" \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SOURCE="$(FLAT_SOURCE)" FLAT_SLICE_COPIES=$(FLAT_SLICE_COPIES) \
  FLAT_PATH_COUNT=$(FLAT_PATH_COUNT) FLAT_CORE_INSERTION_PS=$(FLAT_CORE_INSERTION_PS) \
  FLAT_CSR_INSERTION_PS=$(FLAT_CSR_INSERTION_PS) FLAT_SKEW_PS=$(FLAT_SKEW_PS) \
  FLAT_TIMER_TCL=$(FLAT_TIMER_TCL) 'FLAT_MACRO_CELLS=$(FLAT_MACRO_CELLS)'

# Each mode is timed at SS and at FF in sessions of their own. The SLVT
# share runs through make as well, so that a dry run only lists it.
flat-timing: flat-inputs
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory flat-mode FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_CHOICE) || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory flat-slvt $(FLAT_CHOICE) || status=1; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS ($(FLAT_CLOCKS) clocks)"

.PHONY: flat-mode flat-slvt
FLAT_CORNER   ?= slow
flat_mode_log  = $(FLAT_BUILD)/$(FLAT_MODE)$(if $(filter fast,$(FLAT_CORNER)),_fast).log

flat-mode:
	@$(call flat_run,$(flat_mode_log),$(call flat_timing_vars,$(FLAT_MODE)) FLAT_CORNER=$(FLAT_CORNER))

flat-slvt:
	python3 scripts/check_slvt.py $(call flat_netlist,txr_slice) $(call flat_netlist,txr_top)

# The slow parasitics of the slices point at a file that does not exist, so
# the run must stop on the missing input before any timing.
flat-timing-fail: flat-inputs
	@if ( $(call flat_run,$(FLAT_BUILD)/missing_spef.log,$(call flat_timing_vars,func) FLAT_CORNER=slow \
	     FLAT_SLICE_SPEF_SLOW=$(FLAT_BUILD)/no_such_slice.spef) ); then \
	  echo "flat-timing-fail: the run passed without the slices' parasitics"; exit 1; fi
	grep -q 'FAIL, missing slice_spef_slow' $(FLAT_BUILD)/missing_spef.log \
	  || { echo "flat-timing-fail: the run failed, but not on the missing parasitics"; exit 1; }
	@echo "flat-timing-fail: the check failed as it must"

# One loaded net inside the slice loses its parasitics, so each of the
# eight copies has a loaded driver without them.
FLAT_DROPPED_SPEF := $(FLAT_BUILD)/slice_net_dropped.spef

flat-timing-annotation-fail: flat-inputs
	awk -f tests/cases/spef_net_dropped.awk $(call flat_spef,txr_slice,slow,SS) > $(FLAT_DROPPED_SPEF)
	@if ( $(call flat_run,$(FLAT_BUILD)/net_dropped.log,$(call flat_timing_vars,func) FLAT_CORNER=slow \
	     FLAT_SLICE_SPEF_SLOW=$(FLAT_DROPPED_SPEF)) ); then \
	  echo "flat-timing-annotation-fail: the run passed with a loaded net unannotated"; exit 1; fi
	grep -q 'flat func parasitics: .* 8 loaded and 0 other.*FAIL' $(FLAT_BUILD)/net_dropped.log \
	  || { echo "flat-timing-annotation-fail: the run failed, but not on the dropped net"; exit 1; }
	@echo "flat-timing-annotation-fail: the check failed as it must"

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------
.PHONY: ir-sum ir-sum-fail
ir-sum:
	python3 scripts/ir_sum.py $(FLAT_SIGNOFF_DIR_txr_slice)/report.json $(FLAT_SIGNOFF_DIR_txr_top)/report.json

# The top's figure in the case is 2.7%, which with the slice's 0.4% is over
# the 3.0% of the supply.
ir-sum-fail:
	mkdir -p $(FLAT_BUILD)
	if python3 scripts/ir_sum.py tests/cases/ir_sum_slice.json tests/cases/ir_sum_top_over.json \
	     > $(FLAT_BUILD)/ir_sum_case.log; then \
	  cat $(FLAT_BUILD)/ir_sum_case.log; echo "ir-sum-fail: the check passed a drop over the limit"; exit 1; fi
	cat $(FLAT_BUILD)/ir_sum_case.log
	grep -q 'ir_sum: FAIL, 0.40% + 2.70% = 3.10%' $(FLAT_BUILD)/ir_sum_case.log \
	  || { echo "ir-sum-fail: the check failed, but not on the sum"; exit 1; }
	@echo "ir-sum-fail: the check failed as it must"
