# ============================================================================
# revision_b.mk  Sources and targets of revision b
# ============================================================================

# Revision b is the base RTL with the metal revision's patch and its own
# change, the base benches with the metal bench patch and its own expected
# ID, and the reference model with its own ID. Each target NAME-b is the base
# target NAME run with REVISION=b, which moves every build folder to build/b
# and every sign-off configuration to its -b name.
B_BUILD          := build/b
B_RTL_PATCHES     = $(METAL_RTL_PATCHES) $(sort $(wildcard eco/b/rtl/*.patch))
B_TB_PATCHES      = $(METAL_TB_PATCHES) $(sort $(wildcard eco/b/tb/*.patch))
B_MODEL_PATCHES   = $(sort $(wildcard eco/b/model/*.patch))

.PHONY: b-sources

b-sources: $(B_BUILD)/sources.done

$(B_BUILD)/sources.done: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(B_RTL_PATCHES) $(B_TB_PATCHES) $(B_MODEL_PATCHES)
	@test -n "$(wildcard eco/b/rtl/*.patch)" -a -n "$(wildcard eco/b/tb/*.patch)" -a -n "$(B_MODEL_PATCHES)" \
	  || { echo "no patch in eco/b"; exit 1; }
	$(call patched_copy,$(B_BUILD),$(B_RTL_PATCHES) $(B_TB_PATCHES) $(B_MODEL_PATCHES))

# ----------------------------------------------------------------------------
# Targets of revision b
# ----------------------------------------------------------------------------
REVISION_B_TARGETS := synth-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice slice-views \
                      synth-top place-top cts-top grt-top route-top gds-top picture-top \
                      signoff-slice signoff-top own-checks \
                      check-flow-slice check-flow-top check-floorplan early-slice early-top \
                      equiv-slice equiv-top equiv-top-routed flat-timing ir-sum scan-shift \
                      check-reset-netlist check-slvt hold-classes hold-classes-slice loop-paths views-top timer-spread eco-slice chain-lengths

.PHONY: $(addsuffix -b,$(REVISION_B_TARGETS)) signoff-b

$(addsuffix -b,$(REVISION_B_TARGETS)): b-sources
	+$(MAKE) --no-print-directory REVISION=b $(@:-b=)

signoff-b:
	$(MAKE) --no-print-directory signoff-slice-b
	$(MAKE) --no-print-directory signoff-top-b
	$(MAKE) --no-print-directory own-checks-b

# ----------------------------------------------------------------------------
# Paths around the gated banks
# ----------------------------------------------------------------------------
# Clock arrivals of each gate and macro pin, the enable setup at the gate,
# the read data path and the hold at the macro pins. BANK_STAGE is 4_cts for
# the trial placement after the tree, or 6_final for the routed slice.
BANK_STAGE ?= 6_final
B_SLICE_RESULTS := build/b/flow/txr_slice/results/asap7/txr_slice/base
B_SLICE_REPORTS := build/b/flow/txr_slice/reports/asap7/txr_slice/base

.PHONY: bank-paths-b
bank-paths-b: b-sources
	$(MAKE) --no-print-directory REVISION=b bank-paths

.PHONY: bank-paths
bank-paths:
	$(call layout_script,txr_slice,flow/bank_gate_paths.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	  BANK_DATABASE=$(BANK_STAGE).odb $(if $(filter 6_final,$(BANK_STAGE)),BANK_SPEF=6_final.spef) \
	  BANK_SDC=$(CURDIR)/constraints/txr_slice.func.sdc BANK_REPORT=$(SLICE_REPORTS)/bank_paths_$(BANK_STAGE).txt \
	  RUN_LOG_NAME_STEM=bank_paths_$(BANK_STAGE))
	cat $(SLICE_REPORTS)/bank_paths_$(BANK_STAGE).txt

# ----------------------------------------------------------------------------
# Picture of revision b's routed slice
# ----------------------------------------------------------------------------
.PHONY: picture-slice-b
picture-slice-b: b-sources
	mkdir -p build/b/pictures doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(B_SLICE_RESULTS)/6_final.def \
	  PICTURE_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef PICTURE_AREA= \
	  PICTURE_FILE=build/b/pictures/txr_slice-b.png \
	  openroad -gui -exit flow/spare_picture.tcl > build/b/pictures/slice.log 2>&1
	cp build/b/pictures/txr_slice-b.png doc/images/

# ----------------------------------------------------------------------------
# Routed length of each scan chain
# ----------------------------------------------------------------------------
# Of the routed levels of the current build (base, or b with REVISION=b),
# into each level's reports folder
.PHONY: chain-lengths
chain-lengths:
	for level in txr_slice txr_top; do \
	  CHAIN_DATABASE=$(FLOW_BUILD)/$$level/results/asap7/$$level/base/6_final.odb \
	  CHAIN_REPORT=$(FLOW_BUILD)/$$level/reports/asap7/$$level/base/chain_lengths.txt \
	    $(LAYOUT_EXE) -exit -no_splash scripts/chain_lengths.tcl > /dev/null || exit 1; \
	  echo "$$level:"; cat $(FLOW_BUILD)/$$level/reports/asap7/$$level/base/chain_lengths.txt; \
	done
