# ============================================================================
# equiv.mk  Equivalence of the slice and top netlists with the RTL
# ============================================================================

EQUIV_FLOW    := $(FLOW_BUILD)
EQUIV_SOURCES := $(abspath $(sort $(wildcard $(if $(REVISION),build/$(REVISION)/rtl,rtl)/*.sv)))

EQUIV_SLICE_SYNTH    := $(EQUIV_FLOW)/txr_slice/synth
EQUIV_SLICE_DATABASE ?= $(EQUIV_FLOW)/txr_slice/results/asap7/txr_slice/base/3_place.odb
EQUIV_TOP_SYNTH      := $(EQUIV_FLOW)/txr_top/synth
EQUIV_TOP_DATABASE   ?= $(EQUIV_FLOW)/txr_top/results/asap7/txr_top/base/3_place.odb

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
# scan_out becomes an inner wire, as it is left out of the reference. Tap
# cells go, because no library describes them.
EQUIV_CUT_SCAN_OUT := s/^(module\s+\w+\s*\([^;]*?)\bscan_out\s*,\s*/$$1/m; \
                      s/,\s*scan_out\s*\)/)/; \
                      s/^(\s*)output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/$$1wire $$2scan_out;/m; \
                      s/^\s*TAPCELL_\w+\s+\S+\s*\(\);\n//mg;

# At the top, chain k runs through the top's own flops into scan_in[0] of
# slice k, where the RTL feeds that pin from the port scan_in[k]. The slices
# are compared at their pins, so the copy takes that pin back to the port.
# The pin is read in shift mode alone, and the scan shift check covers the
# chain itself.
EQUIV_SLICE_CHAIN_IN := s/(\\g_slice\[(\d+)\]\.u_slice\s*\(.*?\.scan_in\(\{[^}]*?,\s*)([^,}\s]+)(\s*\}\))/$$1scan_in[$$2]$$4/gs;

# Inputs of one proof, written under the level's lock so that a layout run
# cannot change the database or the stages halfway: EQUIV_RUN_DIR,
# EQUIV_LEVEL, EQUIV_SYNTH_DIR, and EQUIV_DATABASE or EQUIV_NETLIST.
.PHONY: equiv-inputs equiv-run-dir
equiv-inputs:
	rm -rf $(EQUIV_RUN_DIR)/in
	mkdir -p $(EQUIV_RUN_DIR)/in
	$(if $(EQUIV_DATABASE),$(call equiv_layout_netlist,$(EQUIV_DATABASE),$(EQUIV_RUN_DIR)/source.v),cp $(EQUIV_NETLIST) $(EQUIV_RUN_DIR)/source.v)
	perl -0pe '$(EQUIV_CUT_SCAN_OUT) $(if $(filter txr_top,$(EQUIV_LEVEL)),$(EQUIV_SLICE_CHAIN_IN))' \
	  $(EQUIV_RUN_DIR)/source.v > $(EQUIV_RUN_DIR)/in/net.v
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_RUN_DIR)/in/stages

equiv-run-dir:
	$(call equiv_run,$(EQUIV_RUN_DIR))

equiv_locked = $(call dry_lock,$(EQUIV_FLOW)/$(1).lock) $(MAKE) --no-print-directory equiv-inputs EQUIV_LEVEL=$(1) $(2)

.PHONY: equiv-slice equiv-top equiv-slice-fail

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The placed slice as layout writes it, scan flops swapped and chains
# stitched.
EQUIV_SLICE_RUN := $(EQUIV_BUILD)/txr_slice

equiv-slice:
	@test -f $(EQUIV_SLICE_DATABASE) \
	  || { echo "equiv-slice: FAIL, no placed slice ($(EQUIV_SLICE_DATABASE)); run make place-slice"; exit 1; }
	$(call equiv_locked,txr_slice,EQUIV_RUN_DIR=$(EQUIV_SLICE_RUN) \
	  EQUIV_DATABASE=$(EQUIV_SLICE_DATABASE) EQUIV_SYNTH_DIR=$(EQUIV_SLICE_SYNTH))
	$(call equiv_reference,txr_slice,$(EQUIV_SLICE_RUN)/in/ref.v,$(EQUIV_SOURCES),fakeregfile_128x64)
	$(call equiv_job,$(EQUIV_SLICE_RUN),txr_slice,clk)
	$(call equiv_run,$(EQUIV_SLICE_RUN))
	@echo "equiv-slice: PASS, $(notdir $(EQUIV_SLICE_DATABASE)) of txr_slice equals the RTL"

# One gate of the placed slice changes from AND2 to OR2, so the check must
# end with a difference found, not with a proof or without an answer. The
# inputs of the last equiv-slice run are reused.
EQUIV_FAIL_RUN := $(EQUIV_BUILD)/txr_slice_fail

equiv-slice-fail:
	test -f $(EQUIV_SLICE_RUN)/job.yaml || $(MAKE) --no-print-directory equiv-slice
	rm -rf $(EQUIV_FAIL_RUN)
	mkdir -p $(EQUIV_FAIL_RUN)
	cp -r $(EQUIV_SLICE_RUN)/in $(EQUIV_FAIL_RUN)/in
	cp $(EQUIV_SLICE_RUN)/job.yaml $(EQUIV_FAIL_RUN)/job.yaml
	perl -pe 'if (!$$done && s/^(\s*)AND2x2_(ASAP7_75t_\w+)\s/$$1OR2x2_$$2 /) { $$done = 1 }' \
	  $(EQUIV_SLICE_RUN)/in/net.v > $(EQUIV_FAIL_RUN)/in/net.v
	! diff $(EQUIV_SLICE_RUN)/in/net.v $(EQUIV_FAIL_RUN)/in/net.v
	if $(MAKE) --no-print-directory equiv-run-dir EQUIV_RUN_DIR=$(EQUIV_FAIL_RUN); then \
	  echo "equiv-slice-fail: the proof passed a netlist with a changed gate"; exit 1; fi
	$(call equiv_found_difference,$(EQUIV_FAIL_RUN)) \
	  || { echo "equiv-slice-fail: the check failed, but without a difference"; exit 1; }
	@echo "equiv-slice-fail: the check failed as it must"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The slices are black boxes, compared at their pins. The synthesized top is
# always proved, and the placed top wherever it exists.
EQUIV_TOP_SYNTH_RUN  := $(EQUIV_BUILD)/txr_top_synth
EQUIV_TOP_PLACED_RUN := $(EQUIV_BUILD)/txr_top_placed

equiv-top: synth-top
	$(call equiv_locked,txr_top,EQUIV_RUN_DIR=$(EQUIV_TOP_SYNTH_RUN) \
	  EQUIV_NETLIST=$(EQUIV_TOP_SYNTH)/txr_top.v EQUIV_SYNTH_DIR=$(EQUIV_TOP_SYNTH))
	$(call equiv_reference,txr_top,$(EQUIV_TOP_SYNTH_RUN)/in/ref.v,$(EQUIV_SOURCES),txr_slice)
	$(call equiv_job,$(EQUIV_TOP_SYNTH_RUN),txr_top,core_clk)
	$(call equiv_run,$(EQUIV_TOP_SYNTH_RUN))
	@echo "equiv-top: PASS, the synthesized txr_top equals the RTL"
	@if [ -f $(EQUIV_TOP_DATABASE) ]; then \
	  $(MAKE) --no-print-directory equiv-top-placed; \
	else echo "equiv-top: the top is not placed, so only its synthesis is proved"; fi

.PHONY: equiv-top-placed
equiv-top-placed:
	$(call equiv_locked,txr_top,EQUIV_RUN_DIR=$(EQUIV_TOP_PLACED_RUN) \
	  EQUIV_DATABASE=$(EQUIV_TOP_DATABASE) EQUIV_SYNTH_DIR=$(EQUIV_TOP_SYNTH))
	cp $(EQUIV_TOP_SYNTH_RUN)/in/ref.v $(EQUIV_TOP_SYNTH_RUN)/in/ref.v.boxes $(EQUIV_TOP_PLACED_RUN)/in/
	cp $(EQUIV_TOP_SYNTH_RUN)/job.yaml $(EQUIV_TOP_PLACED_RUN)/job.yaml
	$(call equiv_run,$(EQUIV_TOP_PLACED_RUN))
	@echo "equiv-top: PASS, $(notdir $(EQUIV_TOP_DATABASE)) of txr_top equals the RTL"

# ----------------------------------------------------------------------------
# Routed top of each top revision
# ----------------------------------------------------------------------------
# Proofs of the routed netlists by the project's own equivalence run, beside
# the sign-off command's equiv, which on one layout of the top left three
# csr_clk spare flops undecided (runs/spare_cells_1.rst).
TOP_FLOW_RESULTS_ROOT := $(EQUIV_FLOW)/txr_top/results/asap7/txr_top
METAL_EQUIV_SOURCES    = $(abspath $(sort $(wildcard build/metal/rtl/*.sv)))

.PHONY: equiv-top-routed equiv-top-metal-routed

equiv-top-routed:
	$(MAKE) --no-print-directory equiv-top \
	  EQUIV_TOP_DATABASE=$(TOP_FLOW_RESULTS_ROOT)/base/6_final.odb \
	  EQUIV_TOP_PLACED_RUN=$(EQUIV_BUILD)/txr_top_routed

equiv-top-metal-routed: metal-synth-top
	$(MAKE) --no-print-directory equiv-top \
	  EQUIV_SOURCES="$(METAL_EQUIV_SOURCES)" \
	  EQUIV_TOP_SYNTH=$(CURDIR)/build/metal/flow/txr_top/synth \
	  EQUIV_TOP_SYNTH_RUN=$(EQUIV_BUILD)/txr_top_metal_synth \
	  EQUIV_TOP_DATABASE=$(TOP_FLOW_RESULTS_ROOT)/metal/6_final.odb \
	  EQUIV_TOP_PLACED_RUN=$(EQUIV_BUILD)/txr_top_metal_routed

# The metal top against the base RTL must end with a difference found, so
# that the proof of the routed metal top is seen to fail on a bad input.
.PHONY: equiv-top-metal-fail
equiv-top-metal-fail:
	if $(MAKE) --no-print-directory equiv-top \
	     EQUIV_TOP_DATABASE=$(TOP_FLOW_RESULTS_ROOT)/metal/6_final.odb \
	     EQUIV_TOP_PLACED_RUN=$(EQUIV_BUILD)/txr_top_metal_against_base; then \
	  echo "equiv-top-metal-fail: the metal top passed against the base RTL"; exit 1; fi
	$(call equiv_found_difference,$(EQUIV_BUILD)/txr_top_metal_against_base) \
	  || { echo "equiv-top-metal-fail: the check failed, but without a difference"; exit 1; }
	@echo "equiv-top-metal-fail: the check failed as it must"
