# ============================================================================
# b_bench.mk  Testbench runs and gate cases of revision b
# ============================================================================

B_TOP_BENCH_BUILD   := build/b/bench_top
B_SLICE_BENCH_BUILD := build/b/bench_slice

.PHONY: bench-top-b bench-slice-b bench-b-gate-cases

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
bench-top-b: b-sources
	$(MAKE) --no-print-directory bench-top \
	  TOP_BENCH_DESIGN=designs/txr_top-b.json \
	  TOP_BENCH_BUILD=$(B_TOP_BENCH_BUILD)

bench-slice-b: b-sources
	$(MAKE) --no-print-directory bench-slice \
	  SLICE_BENCH_DESIGN=designs/txr_slice-b.json \
	  SLICE_BENCH_BUILD=$(B_SLICE_BENCH_BUILD)

# ----------------------------------------------------------------------------
# Gate cases
# ----------------------------------------------------------------------------
# Each case is revision b's RTL with one clock gate enable of the ring macros
# changed by tests/cases/txr_b.NAME.patch, under the slice bench. A case of
# B_GATE_CASES is caught when at least one run fails, and every one must be
# caught. A case of B_GATE_CLEAN must pass every run: the unchanged RTL
# (base), and enables tied high, which cost power only. The case comment_only
# is the bad input of this check.
B_GATE_CASES ?= read_gate_0_low read_gate_1_inverted read_gate_2_low read_gate_3_inverted \
                write_gate_0_inverted write_gate_1_low write_gate_2_inverted write_gate_3_low
B_GATE_CLEAN ?= base read_gate_2_high write_gate_1_high
B_GATE_BUILD := $(B_SLICE_BENCH_BUILD)/cases
B_GATE_RTL   := build/b/rtl

define b_slice_bench_read
python3 -c 'import json, tomllib; \
design = json.load(open("designs/txr_slice-b.json")); \
config = tomllib.load(open("$(SLICE_BENCH_CONFIG)", "rb")); \
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]; \
print(*$(1), sep="\n")'
endef

B_GATE_SOURCES = $(shell $(call b_slice_bench_read,design["files"] + models + design["bench"]["files"]))

# $(call b_gate_runs,CASE) runs every run of the design description on one
# case and prints the names of the runs that failed.
define b_gate_runs
while read -r args; do \
  run=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
  log=$(B_GATE_BUILD)/$(1)/$$run.log; \
  $(call slice_bench_run,$(B_GATE_BUILD)/$(1),$$args +period_ns=1) > $$log 2>&1 < /dev/null; \
  status=$$?; \
  last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -n 1); \
  if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qi '%error\|%fatal\|^error' $$log; then \
    printf ' %s' "$$run"; \
  fi; \
done < $(B_GATE_BUILD)/runs.txt
endef

bench-b-gate-cases: $(foreach name,$(B_GATE_CLEAN) $(B_GATE_CASES),$(B_GATE_BUILD)/$(name)/built)
	@$(call b_slice_bench_read,design["bench"]["plusargs"]) > $(B_GATE_BUILD)/runs.txt
	@test -s $(B_GATE_BUILD)/runs.txt || { echo "no run in designs/txr_slice-b.json"; exit 1; }
	@failed=0; \
	for name in $(B_GATE_CLEAN); do \
	  failed_runs=$$($(call b_gate_runs,$$name)); \
	  if [ -z "$$failed_runs" ]; then echo "PASS $$name: every run passed"; \
	  else echo "FAIL $$name: failed$$failed_runs"; failed=1; fi; \
	done; \
	for name in $(B_GATE_CASES); do \
	  failed_runs=$$($(call b_gate_runs,$$name)); \
	  if [ -n "$$failed_runs" ]; then echo "PASS $$name: caught by$$failed_runs"; \
	  else echo "FAIL $$name: not caught"; failed=1; fi; \
	done; \
	exit $$failed

$(B_GATE_BUILD)/%/built: build/b/sources.done model/txr_model_pkg.sv models/fakeregfile_128x64.sv \
                          $(wildcard tests/cases/txr_b.*.patch)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(B_GATE_RTL) $(@D)/rtl
	if [ "$*" != base ]; then patch -s -p1 -d $(@D)/rtl < tests/cases/txr_b.$*.patch; fi
	$(call slice_bench_build,$(@D),$(patsubst $(B_GATE_RTL)/%,$(@D)/rtl/%,$(B_GATE_SOURCES)))
	touch $@
