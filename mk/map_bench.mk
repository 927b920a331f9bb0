# ============================================================================
# map_bench.mk  Register-map cases of the top testbench
# ============================================================================

.PHONY: bench-top-map-cases bench-top-map-cases-fail

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each case is the base RTL with one register offset of the package moved by
# one byte (tests/cases/txr_pkg.*_offset.patch), under the base testbench
# with the runs of the design description, which are the runs of sign-off's
# bench check. The bench reads and writes at the package's offsets and the
# reference model places the registers at the offsets of the interface
# table, so a moved offset shows at the AXI4-Lite pins or in a counter. A
# case is caught when at least one run fails. Every listed case must be
# caught. The case comment_only is the bad input of this check.
#
# The case unmapped_count_offset is not listed: with QUEUES = 128 no queue is
# unmapped (Blencathra-TXR Specification, section 2), so UNMAPPED_COUNT stays
# 0 and reads 0 at both offsets, as an unused offset does; no output can show
# the move.
MAP_CASE_NAMES ?= id_offset control_offset status_offset miss_count_offset \
                  refetch_count_offset retranslate_count_offset \
                  inspect_queue_offset inspect_state_offset release_offset
MAP_CASE_BUILD := build/map/cases
MAP_CASE_RUNS   = $(call top_bench_json,d["bench"]["plusargs"])

bench-top-map-cases: $(foreach name,$(MAP_CASE_NAMES),$(MAP_CASE_BUILD)/$(name)/$(TOP_SIM).built)
	@failed=0; \
	for name in $(MAP_CASE_NAMES); do \
	  caught=""; \
	  $(MAP_CASE_RUNS) > $(MAP_CASE_BUILD)/$$name/runs.txt; \
	  while read -r args; do \
	    run=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(MAP_CASE_BUILD)/$$name/$$run.log; \
	    $(call top_bench_run,$(MAP_CASE_BUILD)/$$name,$$args +period_ns=1) > $$log 2>&1 < /dev/null; \
	    if grep -qi '%error\|%fatal\|^error' $$log && ! grep -qx 'BENCH PASS' $$log; then caught="$$caught $$run"; fi; \
	  done < $(MAP_CASE_BUILD)/$$name/runs.txt; \
	  if [ -n "$$caught" ]; then echo "PASS $$name caught by$$caught"; \
	  else echo "FAIL $$name not caught"; failed=1; fi; \
	done; \
	exit $$failed

$(MAP_CASE_BUILD)/%/$(TOP_SIM).built: $(TOP_BENCH_SOURCES) $(TOP_BENCH_DESIGN) tests/cases/txr_pkg.%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D)/rtl < tests/cases/txr_pkg.$*.patch
	$(call top_bench_build,$(@D),$(patsubst rtl/%,$(@D)/rtl/%,$(TOP_BENCH_SOURCES)))
	touch $@

# The bad input: a comment change, which no run can catch, so the check must
# fail on it and name it.
MAP_FAIL_LOG := $(MAP_CASE_BUILD)/fail.log

bench-top-map-cases-fail:
	@mkdir -p $(MAP_CASE_BUILD)
	@if $(MAKE) --no-print-directory bench-top-map-cases MAP_CASE_NAMES=comment_only > $(MAP_FAIL_LOG) 2>&1; then \
	  cat $(MAP_FAIL_LOG); \
	  echo "bench-top-map-cases-fail: the check passed a case that changes a comment only"; exit 1; \
	fi
	@grep -qx 'FAIL comment_only not caught' $(MAP_FAIL_LOG) \
	  || { cat $(MAP_FAIL_LOG); echo "bench-top-map-cases-fail: the check failed, but not on the case comment_only"; exit 1; }
	@echo "bench-top-map-cases-fail: the check failed as it must"
