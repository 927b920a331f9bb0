# ============================================================================
# map_bench.mk  Package cases of the top testbench
# ============================================================================

.PHONY: bench-top-map-cases bench-top-map-cases-fail

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each case is the base RTL with one line of the package changed
# (tests/cases/txr_pkg.NAME.patch): a register offset moved by one byte, or a
# value of the Blencathra-TXR Specification, section 1.2, or of the interface
# table's ID changed. A case named metal_NAME or b_NAME changes that
# revision's patched RTL instead. Each runs under its revision's testbench
# with the runs of its design description, which are the runs of sign-off's
# bench check. The bench reads and writes at the package's offsets and the
# reference model keeps its own copy of the offsets and values, so a changed
# line shows at the pins. A case is caught when at least one run fails. Every
# listed case must be caught. The case comment_only is the bad input of this
# check.
#
# Cases kept in tests/cases but not listed, because no output can show them:
# unmapped_count_offset, since with QUEUES = 128 no queue is unmapped
# (Blencathra-TXR Specification, section 2), so UNMAPPED_COUNT stays 0 and
# reads 0 at both offsets, as an unused offset does; slice_chains and
# top_chains, since the chains are stitched in layout, the RTL drives every
# scan_out low and the bench holds the scan inputs low.
MAP_CASE_NAMES ?= id_offset control_offset status_offset miss_count_offset \
                  refetch_count_offset retranslate_count_offset \
                  inspect_queue_offset inspect_state_offset release_offset \
                  ring_slots log_credits out_depth out_credits refetch_credits \
                  guard_limit history id_value metal_id_value b_id_value
MAP_CASE_BUILD := build/map/cases

map_case_json = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(*$(2), sep="\n")' $(1)

bench-top-map-cases: $(foreach name,$(MAP_CASE_NAMES),$(MAP_CASE_BUILD)/$(name)/$(TOP_SIM).built \
                                                     $(MAP_CASE_BUILD)/$(name)/caught.txt)
	@failed=0; \
	for name in $(MAP_CASE_NAMES); do \
	  caught=$$(cat $(MAP_CASE_BUILD)/$$name/caught.txt); \
	  if [ -n "$$caught" ]; then echo "PASS $$name caught by$$caught"; \
	  else echo "FAIL $$name not caught"; failed=1; fi; \
	done; \
	exit $$failed

# The runs of one case, at every call, so that cases run side by side
$(MAP_CASE_BUILD)/%/caught.txt: $(MAP_CASE_BUILD)/%/$(TOP_SIM).built FORCE
	@caught=""; \
	while read -r args; do \
	  run=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(@D)/$$run.log; \
	  $(call top_bench_run,$(@D),$$args +period_ns=1) > $$log 2>&1 < /dev/null; \
	  if grep -qi '%error\|%fatal\|^error' $$log && ! grep -qx 'BENCH PASS' $$log; then caught="$$caught $$run"; fi; \
	done < $(@D)/runs.txt; \
	echo "$$caught" > $@

# $(call map_case_build,OUT_DIR,RTL_DIR,DESIGN,PATCH)
define map_case_build
rm -rf $(1)
mkdir -p $(1)
cp -r $(2) $(1)/rtl
patch -s -p1 -d $(1)/rtl < $(4)
$(call map_case_json,$(3),d["bench"]["plusargs"]) > $(1)/runs.txt
$(call top_bench_build,$(1),$(patsubst $(2)/%,$(1)/rtl/%,$(shell $(call map_case_json,$(3),d["files"] + d["bench"]["files"]))))
touch $(1)/$(TOP_SIM).built
endef

$(MAP_CASE_BUILD)/%/$(TOP_SIM).built: $(TOP_BENCH_SOURCES) $(TOP_BENCH_DESIGN) tests/cases/txr_pkg.%.patch
	$(call map_case_build,$(@D),rtl,$(TOP_BENCH_DESIGN),tests/cases/txr_pkg.$*.patch)

$(MAP_CASE_BUILD)/metal_%/$(TOP_SIM).built: build/metal/sources.done model/txr_model_pkg.sv designs/txr_top-metal.json \
                                            tests/cases/txr_pkg.metal_%.patch
	$(call map_case_build,$(@D),build/metal/rtl,designs/txr_top-metal.json,tests/cases/txr_pkg.metal_$*.patch)

$(MAP_CASE_BUILD)/b_%/$(TOP_SIM).built: build/b/sources.done model/txr_model_pkg.sv designs/txr_top-b.json \
                                        tests/cases/txr_pkg.b_%.patch
	$(call map_case_build,$(@D),build/b/rtl,designs/txr_top-b.json,tests/cases/txr_pkg.b_$*.patch)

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
