# ============================================================================
# assertions.mk  Random-start runs and planted fault of the top
# ============================================================================

ASSERT_BUILD := build/assert_check
ASSERT_RTL   ?= rtl
ASSERT_LABEL ?= current
ASSERT_SEEDS ?= 1 2 3 4 5 6 7 8
ASSERT_TESTS ?= workload latency core_reset csr_reset overflow invalidate backpressure random

# Bench sources with the RTL read from $(1)
assert_sources = $(patsubst rtl/%,$(1)/%,$(TOP_BENCH_SOURCES))

# Every register starts from a random value drawn from the seed. Initial
# values given in the source, such as those of txr_reset_seen and of the
# testbench, still apply.
assert_random_start = +verilator+rand+reset+2 +verilator+seed+$(1)

# $(call assert_runs,BUILD_DIR,SEEDS,TESTS) runs every test from the random
# start of every seed, with the same seed for the bench. A run passes when it
# ends with BENCH PASS and printed no error.
assert_runs = mkdir -p $(1)/runs; \
  failed=0; \
  for seed in $(2); do \
    for test in $(3); do \
      log=$(1)/runs/$$test.seed$$seed.log; \
      $(call top_bench_run_verilator,$(1),+test=$$test +seed=$$seed +period_ns=1 \
        $(call assert_random_start,$$seed)) > $$log 2>&1 < /dev/null; \
      last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -n 1); \
      if [ "$$last" = "BENCH PASS" ] && ! grep -qi '%error\|%fatal\|^error' $$log; then \
        echo "PASS $$test seed $$seed"; \
      else \
        echo "FAIL $$test seed $$seed: $$(grep -m 1 -i '%error\|%fatal\|^error\|BENCH FAIL' $$log)"; \
        failed=1; \
      fi; \
    done; \
  done; \
  exit $$failed

.PHONY: assert-random-start assert-planted

# ----------------------------------------------------------------------------
# Random starts
# ----------------------------------------------------------------------------
ASSERT_RUN_BUILD := $(ASSERT_BUILD)/random_start/$(ASSERT_LABEL)

assert-random-start: $(ASSERT_RUN_BUILD)/verilator.built
	@$(call assert_runs,$(ASSERT_RUN_BUILD),$(ASSERT_SEEDS),$(ASSERT_TESTS))

$(ASSERT_RUN_BUILD)/verilator.built: $(call assert_sources,$(ASSERT_RTL)) $(TOP_BENCH_DESIGN)
	$(call top_bench_build_verilator,$(ASSERT_RUN_BUILD),$(call assert_sources,$(ASSERT_RTL)))
	touch $@

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The case lifts a merger credit counter over its bound once traffic runs.
# The first error of the run must be a_credit_bound, so that no other check
# stands in for the assertion.
ASSERT_CASE       := tests/cases/txr_merger.double_credit.patch
ASSERT_CASE_BUILD := $(ASSERT_BUILD)/planted

assert-planted:
	rm -rf $(ASSERT_CASE_BUILD)
	mkdir -p $(ASSERT_CASE_BUILD)
	cp -r rtl $(ASSERT_CASE_BUILD)/rtl
	patch -s -p1 -d $(ASSERT_CASE_BUILD)/rtl < $(ASSERT_CASE)
	$(call top_bench_build_verilator,$(ASSERT_CASE_BUILD),$(call assert_sources,$(ASSERT_CASE_BUILD)/rtl))
	if ($(call assert_runs,$(ASSERT_CASE_BUILD),1,random)) > $(ASSERT_CASE_BUILD)/check.log; then \
	  cat $(ASSERT_CASE_BUILD)/check.log; \
	  echo "assert-planted: the run passed with a merger credit over its bound"; exit 1; \
	fi
	cat $(ASSERT_CASE_BUILD)/check.log
	grep -q '^FAIL random seed 1: .*Assertion failed in .*\.a_credit_bound' $(ASSERT_CASE_BUILD)/check.log \
	  || { echo "assert-planted: the run failed, but not on a_credit_bound"; exit 1; }
	@echo "assert-planted: a_credit_bound fired as it must"
