# ============================================================================
# early.mk  Early sign-off of both levels before routing
# ============================================================================

EARLY_BUILD := $(GRADE_BUILD)/early
EARLY_FLOW  := $(FLOW_BUILD)

EARLY_SLICE_DATABASE ?= $(EARLY_FLOW)/txr_slice/results/asap7/txr_slice/base/3_place.odb
EARLY_TOP_DATABASE   ?= $(EARLY_FLOW)/txr_top/results/asap7/txr_top/base/3_place.odb
EARLY_TOP_NETLIST    := $(EARLY_FLOW)/txr_top/synth/txr_top.v

.PHONY: early-slice early-top early-def

# Each run writes its DEF from the placed database, under the level's lock,
# so that the DEF always matches the database.
early-def:
	rm -f $(EARLY_DEF)
	mkdir -p $(dir $(EARLY_DEF))
	$(call early_def,$(EARLY_DATABASE),$(EARLY_DEF))
	test -s $(EARLY_DEF)

early_locked_def = $(call dry_lock,$(EARLY_FLOW)/$(1).lock) $(MAKE) --no-print-directory early-def \
                     EARLY_DATABASE=$(2) EARLY_DEF=$(EARLY_BUILD)/$(1).def

# An early run's best verdict is SIGNOFF PARTIAL, which signoff also gives
# with an item failed. Both the verdict and every check line are read.
# $(call early_run,NAME,INPUT)
define early_run
mkdir -p $(EARLY_BUILD)
signoff run signoff/$(1).toml --early $(2) > $(EARLY_BUILD)/$(1).log 2>&1; status=$$?; \
  cat $(EARLY_BUILD)/$(1).log; \
  if [ $$status -ne 0 ]; then echo "early $(1): FAIL, signoff ended with status $$status"; exit 1; fi; \
  if grep -q '^\(FAIL\|ERROR\) ' $(EARLY_BUILD)/$(1).log; then echo "early $(1): FAIL, a check failed"; exit 1; fi; \
  if ! tail -1 $(EARLY_BUILD)/$(1).log | grep -q '^SIGNOFF PARTIAL '; then \
    echo "early $(1): FAIL, the verdict is not SIGNOFF PARTIAL"; exit 1; fi
@echo "early $(1): PASS, SIGNOFF PARTIAL on $(notdir $(2)) with no failed check"
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
early-slice:
	@test -f $(EARLY_SLICE_DATABASE) \
	  || { echo "early-slice: FAIL, no placed slice ($(EARLY_SLICE_DATABASE)); run make place-slice"; exit 1; }
	$(call early_locked_def,txr_slice,$(EARLY_SLICE_DATABASE))
	$(call early_run,txr_slice$(GRADE_SUFFIX),$(EARLY_BUILD)/txr_slice.def)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# CI does not place the top, so its synthesized netlist is judged there,
# without taps. A placement newer than synthesis is judged in its place.
early-top: synth-top
	@if [ $(EARLY_TOP_DATABASE) -nt $(EARLY_TOP_NETLIST) ]; then \
	  $(call early_locked_def,txr_top,$(EARLY_TOP_DATABASE)) && \
	  $(MAKE) --no-print-directory early-top-run EARLY_TOP_INPUT=$(EARLY_BUILD)/txr_top.def; \
	else \
	  $(MAKE) --no-print-directory early-top-run EARLY_TOP_INPUT=$(EARLY_TOP_NETLIST); \
	fi

.PHONY: early-top-run
early-top-run:
	$(call early_run,txr_top$(GRADE_SUFFIX),$(EARLY_TOP_INPUT))
