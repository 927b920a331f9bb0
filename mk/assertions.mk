# ============================================================================
# assertions.mk  Random-start runs and planted faults of both levels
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

# $(call assert_runs,BUILD_DIR,SEEDS,TESTS) runs every test of the top
# bench from the random start of every seed, with the same seed for the
# bench (assert_bench_runs below).
assert_runs = $(call assert_bench_runs,top_bench_run_verilator,$(1),$(2),$(3),assert_random_start)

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

# ============================================================================
# Slice
# ============================================================================
# The slice's own bench drives a known reset from the first edge. Only in
# the top does the slice reset start unknown, from the top's reset pipeline,
# so the planted case is run in the top bench as well.
ASSERT_SLICE_BUILD := build/assert_slice
ASSERT_SLICE_TESTS ?= workload backpressure pick epoch release eco_hold random

assert_slice_sources = $(patsubst rtl/%,$(1)/%,$(SLICE_BENCH_SOURCES))

# $(call assert_bench_runs,RUN_FUNCTION,BUILD_DIR,SEEDS,TESTS[,START]) runs
# every test with every seed through RUN_FUNCTION, with START added for the
# seed. A run passes when it exits 0, ends with BENCH PASS and printed no
# error. A failing run prints its first error.
assert_bench_runs = mkdir -p $(2)/runs; \
  failed=0; \
  for seed in $(3); do \
    for test in $(4); do \
      log=$(2)/runs/$$test.seed$$seed.log; \
      $(call $(1),$(2),+test=$$test +seed=$$seed +period_ns=1 $(if $(5),$(call $(5),$$seed))) \
        > $$log 2>&1 < /dev/null; \
      status=$$?; \
      last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -n 1); \
      if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qi '%error\|%fatal\|^error' $$log; then \
        echo "PASS $$test seed $$seed"; \
      else \
        echo "FAIL $$test seed $$seed: $$(grep -m 1 -i '%error\|%fatal\|^error\|BENCH FAIL' $$log)"; \
        failed=1; \
      fi; \
    done; \
  done; \
  exit $$failed

.PHONY: assert-slice-four-state assert-top-four-state assert-slice-random-start \
        assert-slice-planted assert-slice-planted-top assert-slice-planted-rtl

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
ASSERT_SLICE_FOUR_STATE := $(ASSERT_SLICE_BUILD)/four_state/$(ASSERT_LABEL)

assert-slice-four-state:
	$(call slice_bench_build_$(FOUR_STATE_SIM),$(ASSERT_SLICE_FOUR_STATE),$(call assert_slice_sources,$(ASSERT_RTL)))
	@$(call assert_bench_runs,slice_bench_run_$(FOUR_STATE_SIM),$(ASSERT_SLICE_FOUR_STATE),$(ASSERT_SEEDS),$(ASSERT_SLICE_TESTS))

# The top bench in four states, in which the slice assertions start after
# the first known reset cycles of the slices
ASSERT_TOP_FOUR_STATE := $(ASSERT_SLICE_BUILD)/top_four_state/$(ASSERT_LABEL)

assert-top-four-state:
	$(call top_bench_build_$(FOUR_STATE_SIM),$(ASSERT_TOP_FOUR_STATE),$(call assert_sources,$(ASSERT_RTL)))
	@$(call assert_bench_runs,top_bench_run_$(FOUR_STATE_SIM),$(ASSERT_TOP_FOUR_STATE),$(ASSERT_SEEDS),$(ASSERT_TESTS))

# ----------------------------------------------------------------------------
# Random starts
# ----------------------------------------------------------------------------
ASSERT_SLICE_RANDOM_START := $(ASSERT_SLICE_BUILD)/random_start/$(ASSERT_LABEL)

assert-slice-random-start:
	$(call slice_bench_build_verilator,$(ASSERT_SLICE_RANDOM_START),$(call assert_slice_sources,$(ASSERT_RTL)))
	@$(call assert_bench_runs,slice_bench_run_verilator,$(ASSERT_SLICE_RANDOM_START),$(ASSERT_SEEDS),$(ASSERT_SLICE_TESTS),assert_random_start)

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The case grants several queues of the pick at once. The first error of
# each run must be the one-hot check of the pick, so that neither the
# bench's model comparison nor another assertion stands in for it.
ASSERT_SLICE_CASE       := tests/cases/txr_pick.double_grant.patch
ASSERT_SLICE_CASE_BUILD := $(ASSERT_SLICE_BUILD)/planted/$(ASSERT_LABEL)
ASSERT_SLICE_CAUGHT     := pick granted more than one queue

# $(call assert_slice_caught,LOG,TARGET,RUN)
define assert_slice_caught
cat $(1)
grep -q '^FAIL random seed 1: .*$(ASSERT_SLICE_CAUGHT)' $(1) \
  || { echo "$(2): the $(3) did not stop first on the pick's one-hot check"; exit 1; }
endef

assert-slice-planted-rtl:
	rm -rf $(ASSERT_SLICE_CASE_BUILD)/rtl
	mkdir -p $(ASSERT_SLICE_CASE_BUILD)
	cp -r $(ASSERT_RTL) $(ASSERT_SLICE_CASE_BUILD)/rtl
	patch -s -p1 -d $(ASSERT_SLICE_CASE_BUILD)/rtl < $(ASSERT_SLICE_CASE)

# Slice bench, from a random start and in four states
assert-slice-planted: assert-slice-planted-rtl
	$(call slice_bench_build_verilator,$(ASSERT_SLICE_CASE_BUILD)/random_start,$(call assert_slice_sources,$(ASSERT_SLICE_CASE_BUILD)/rtl))
	@($(call assert_bench_runs,slice_bench_run_verilator,$(ASSERT_SLICE_CASE_BUILD)/random_start,1,random,assert_random_start)) \
	  > $(ASSERT_SLICE_CASE_BUILD)/random_start.log || true
	$(call assert_slice_caught,$(ASSERT_SLICE_CASE_BUILD)/random_start.log,$@,random-start run)
	$(call slice_bench_build_$(FOUR_STATE_SIM),$(ASSERT_SLICE_CASE_BUILD)/four_state,$(call assert_slice_sources,$(ASSERT_SLICE_CASE_BUILD)/rtl))
	@($(call assert_bench_runs,slice_bench_run_$(FOUR_STATE_SIM),$(ASSERT_SLICE_CASE_BUILD)/four_state,1,random)) \
	  > $(ASSERT_SLICE_CASE_BUILD)/four_state.log || true
	$(call assert_slice_caught,$(ASSERT_SLICE_CASE_BUILD)/four_state.log,$@,four-state run)
	@echo "$@: the pick's one-hot check fired first in both slice runs"

# Top bench in four states, in which the slice reset starts unknown
assert-slice-planted-top: assert-slice-planted-rtl
	$(call top_bench_build_$(FOUR_STATE_SIM),$(ASSERT_SLICE_CASE_BUILD)/top_four_state,$(call assert_sources,$(ASSERT_SLICE_CASE_BUILD)/rtl))
	@($(call assert_bench_runs,top_bench_run_$(FOUR_STATE_SIM),$(ASSERT_SLICE_CASE_BUILD)/top_four_state,1,random)) \
	  > $(ASSERT_SLICE_CASE_BUILD)/top_four_state.log || true
	$(call assert_slice_caught,$(ASSERT_SLICE_CASE_BUILD)/top_four_state.log,$@,four-state run of the top)
	@echo "$@: the pick's one-hot check fired first in the top"
