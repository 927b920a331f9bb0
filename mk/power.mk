# ============================================================================
# power.mk  Sign-off power of a level by part
# ============================================================================

# LEVEL names the sign-off configuration (txr_slice, txr_top, txr_slice-b
# and so on) and RUN its run folder. For the top, the slices' own runs are
# read from beside RUN, as sign-off counts them.
LEVEL       ?= txr_slice
RUN         ?= build/signoff/$(LEVEL)
POWER_BUILD := $(GRADE_BUILD)/power

.PHONY: power-parts power-parts-fail

power-parts:
	python3 scripts/power_parts.py $(RUN) --config signoff/$(LEVEL).toml

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Both cases stand in for the report of a slice run, so RUN must be one of
# the slice. The first report is cut off inside its power figures, and the
# second gives a total 0.20 mW above that of the release 1.3 run.
power-parts-fail:
	mkdir -p $(POWER_BUILD)
	if python3 scripts/power_parts.py $(RUN) --config signoff/txr_slice.toml \
	     --report tests/cases/power_parts_truncated.json > $(POWER_BUILD)/truncated.log; then \
	  cat $(POWER_BUILD)/truncated.log; echo "power-parts-fail: the split passed a truncated report"; exit 1; fi
	cat $(POWER_BUILD)/truncated.log
	grep -q 'power_parts: FAIL, cannot read tests/cases/power_parts_truncated.json' $(POWER_BUILD)/truncated.log \
	  || { echo "power-parts-fail: the split failed, but not on the truncated report"; exit 1; }
	if python3 scripts/power_parts.py $(RUN) --config signoff/txr_slice.toml \
	     --report tests/cases/power_parts_total_off.json > $(POWER_BUILD)/total_off.log; then \
	  cat $(POWER_BUILD)/total_off.log; echo "power-parts-fail: the split passed parts that miss the total"; exit 1; fi
	cat $(POWER_BUILD)/total_off.log
	grep -q "power_parts: FAIL, total .* against sign-off's 39.31 mW" $(POWER_BUILD)/total_off.log \
	  || { echo "power-parts-fail: the split failed, but not on the total"; exit 1; }
	@echo "power-parts-fail: the split failed as it must"
