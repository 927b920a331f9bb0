# ============================================================================
# slice_bench.mk  Testbench targets of the slice
# ============================================================================

SLICE_BENCH_BUILD  := build/bench_slice
SLICE_BENCH_DESIGN := designs/txr_slice.json
SLICE_BENCH_CONFIG := signoff/txr_slice.common.toml

# Sources, macro models and runs are read from the design description and the
# sign-off configuration, so these targets run what sign-off runs.
define slice_bench_read
python3 -c 'import json, tomllib; \
design = json.load(open("$(SLICE_BENCH_DESIGN)")); \
config = tomllib.load(open("$(SLICE_BENCH_CONFIG)", "rb")); \
models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]; \
print(*$(1), sep="\n")'
endef

SLICE_BENCH_SOURCES = $(shell $(call slice_bench_read,design["files"] + models + design["bench"]["files"]))

.PHONY: bench-slice bench-slice-build bench-slice-selftest

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when its last line, figures and simulator reports aside, is
# BENCH PASS and it printed no error.
bench-slice: bench-slice-build
	@mkdir -p $(SLICE_BENCH_BUILD)/runs
	@$(call slice_bench_read,design["bench"]["plusargs"]) > $(SLICE_BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SLICE_BENCH_BUILD)/runs/$$name.log; \
	  $(call slice_bench_run,$(SLICE_BENCH_BUILD),$$args +period_ns=1) > $$log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error\|%Fatal' $$log; then \
	    echo "PASS $$name $$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 '%Error\|%Fatal' $$log)"; failed=1; \
	  fi; \
	done < $(SLICE_BENCH_BUILD)/runs.txt; \
	exit $$failed

bench-slice-build:
	$(call slice_bench_build,$(SLICE_BENCH_BUILD),$(SLICE_BENCH_SOURCES))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The bench is built with a wrong expectation, once in the model comparison
# and once in the scoreboard, and the workload run must then fail on it.
SLICE_BENCH_FAULTS := SLICE_TB_WRONG_MODEL SLICE_TB_WRONG_SCOREBOARD
slice_bench_caught_SLICE_TB_WRONG_MODEL      := pin out_data expected
slice_bench_caught_SLICE_TB_WRONG_SCOREBOARD := out of order

bench-slice-selftest: $(addprefix bench-slice-selftest-,$(SLICE_BENCH_FAULTS))

bench-slice-selftest-%:
	$(call slice_bench_build,$(SLICE_BENCH_BUILD)/selftest/$*,$(SLICE_BENCH_SOURCES),$*)
	@log=$(SLICE_BENCH_BUILD)/selftest/$*/workload.log; \
	$(call slice_bench_run,$(SLICE_BENCH_BUILD)/selftest/$*,+test=workload +period_ns=1) > $$log 2>&1 < /dev/null; \
	if grep -q '$(slice_bench_caught_$*)' $$log; then \
	  echo "PASS $*: $$(grep -m 1 '$(slice_bench_caught_$*)' $$log)"; \
	else \
	  echo "FAIL $*: the wrong expectation went unnoticed"; exit 1; \
	fi
