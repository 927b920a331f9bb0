# ============================================================================
# metal_bench.mk  Testbench runs of the metal revision
# ============================================================================

METAL_TOP_BENCH_BUILD     := build/metal/bench_top
ECO_METAL_TOP_BENCH_BUILD := build/eco-metal/bench_top

.PHONY: bench-top-metal bench-top-eco-metal bench-top-metal-cases

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The base target runs again on each patched copy, with the design
# description and build folder given on the command line as for the ECO
# revision.
bench-top-metal: metal-sources
	$(MAKE) --no-print-directory bench-top \
	  TOP_BENCH_DESIGN=designs/txr_top-metal.json \
	  TOP_BENCH_BUILD=$(METAL_TOP_BENCH_BUILD)

bench-top-eco-metal: eco-metal-sources
	$(MAKE) --no-print-directory bench-top \
	  TOP_BENCH_DESIGN=designs/txr_top-eco-metal.json \
	  TOP_BENCH_BUILD=$(ECO_METAL_TOP_BENCH_BUILD)

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each case is the metal revision's RTL with one deliberate bug of
# tests/cases, or the base RTL (case base), under the metal testbench. A case
# is caught when at least one metal run prints an error. Every listed case
# must be caught. The case comment_only is the bad input of this check.
METAL_CASE_NAMES ?= base pop_keeps_credit flag_not_sticky id_unchanged clear_wins clear_not_reset
METAL_CASE_TESTS := metal_pop metal_both metal_clear metal_core_reset metal_csr_reset metal_outstanding
METAL_CASE_BUILD := build/metal/cases
METAL_CASE_RTL   := build/metal/rtl

metal_bench_json = python3 -c 'import json; d = json.load(open("designs/txr_top-metal.json")); print(*$(1), sep="\n")'

METAL_BENCH_SOURCES = $(shell $(call metal_bench_json,d["files"] + d["bench"]["files"]))

bench-top-metal-cases: $(foreach name,$(METAL_CASE_NAMES),$(METAL_CASE_BUILD)/$(name)/$(TOP_SIM).built)
	@failed=0; \
	for name in $(METAL_CASE_NAMES); do \
	  caught=""; \
	  for test in $(METAL_CASE_TESTS); do \
	    log=$(METAL_CASE_BUILD)/$$name/$$test.log; \
	    $(call top_bench_run,$(METAL_CASE_BUILD)/$$name,+test=$$test +seed=1 +period_ns=1) > $$log 2>&1 < /dev/null; \
	    if grep -qi '%error\|%fatal\|^error' $$log && ! grep -qx 'BENCH PASS' $$log; then caught="$$caught $$test"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "PASS $$name caught by$$caught"; \
	  else echo "FAIL $$name not caught"; failed=1; fi; \
	done; \
	exit $$failed

$(METAL_CASE_BUILD)/%/$(TOP_SIM).built: build/metal/sources.done model/txr_model_pkg.sv \
                                         $(wildcard tests/cases/txr_metal.*.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	if [ "$*" = base ]; then cp -r rtl $(@D)/rtl; \
	else cp -r $(METAL_CASE_RTL) $(@D)/rtl && patch -s -p1 -d $(@D)/rtl < tests/cases/txr_metal.$*.patch; fi
	$(call top_bench_build,$(@D),$(patsubst $(METAL_CASE_RTL)/%,$(@D)/rtl/%,$(METAL_BENCH_SOURCES)))
	touch $@
