# ============================================================================
# bench.mk  Testbench targets of the top
# ============================================================================

TOP_BENCH_BUILD  := build/bench_top
TOP_BENCH_DESIGN := designs/txr_top.json

# Sources and runs are read from the design description, so these targets
# run exactly what sign-off runs.
top_bench_json = python3 -c 'import json; d = json.load(open("$(TOP_BENCH_DESIGN)")); print(*$(1), sep="\n")'

TOP_BENCH_SOURCES = $(shell $(call top_bench_json,d["files"] + d["bench"]["files"]))
TOP_BENCH_RUNS    = $(call top_bench_json,d["bench"]["plusargs"])

# Each deliberate fault and the message that must stop its run
TOP_BENCH_FAULTS := model_late:test=latency:design.and.model.differ \
                    rule1:test=backpressure:sender.rule.1 \
                    rule2:test=random:sender.rule.2 \
                    rule4:test=invalidate:sender.rule.4 \
                    scoreboard:test=random:expected.index \
                    marking:test=invalidate:left.unmarked

.PHONY: bench-top bench-top-build bench-top-selftest

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run passes when its last line other than figures and simulator
# reports is BENCH PASS and no error was printed.
bench-top: bench-top-build
	@mkdir -p $(TOP_BENCH_BUILD)/runs
	@failed=0; \
	$(TOP_BENCH_RUNS) > $(TOP_BENCH_BUILD)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(TOP_BENCH_BUILD)/runs/$$name.log; \
	  $(call top_bench_run,$(TOP_BENCH_BUILD),$$args +period_ns=1) > $$log 2>&1 < /dev/null; \
	  last=$$(grep -v '^- \|^FIGURE \|^ *$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qi '%error\|%fatal\|^error' $$log; then \
	    echo "PASS $$name $$(grep '^FIGURE ' $$log | tr '\n' ' ')"; \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 -i '%error\|%fatal\|^error\|BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done < $(TOP_BENCH_BUILD)/runs.txt; \
	exit $$failed

bench-top-build: $(TOP_BENCH_BUILD)/$(TOP_SIM).built

$(TOP_BENCH_BUILD)/$(TOP_SIM).built: $(TOP_BENCH_SOURCES) $(TOP_BENCH_DESIGN)
	$(call top_bench_build,$(TOP_BENCH_BUILD),$(TOP_BENCH_SOURCES))
	touch $@

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each run breaks one rule on purpose (+selftest) and must fail with the
# message of the check that guards it.
bench-top-selftest: bench-top-build
	@mkdir -p $(TOP_BENCH_BUILD)/selftest
	@failed=0; \
	for fault in $(TOP_BENCH_FAULTS); do \
	  name=$${fault%%:*}; rest=$${fault#*:}; test=$${rest%%:*}; message=$$(echo "$${rest#*:}" | tr '.' ' '); \
	  log=$(TOP_BENCH_BUILD)/selftest/$$name.log; \
	  $(call top_bench_run,$(TOP_BENCH_BUILD),+$$test +seed=1 +selftest=$$name +period_ns=1) > $$log 2>&1 < /dev/null; \
	  if grep -q "$$message" $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "PASS $$name: caught ($$message)"; \
	  else \
	    echo "FAIL $$name: not caught"; failed=1; \
	  fi; \
	done; \
	exit $$failed
