# ============================================================================
# spread.mk  Flow timer against sign-off on the same layout
# ============================================================================

# For each level, the endpoint slacks that the flow's timer reads at global
# route (its estimates) and on the final layout (its extraction) are set
# against those of the level's sign-off run, class by class. The flow's
# tables are written under the level's lock from the databases as they
# stand, so the sign-off run must be of the same layout.
SPREAD_BUILD := $(GRADE_BUILD)/spread

.PHONY: timer-spread timer-spread-level

# $(call spread_stage,LEVEL,STAGE,PARASITICS,TABLE)
define spread_stage
$(call layout_script,$(1),flow/timer_spread.tcl,DESIGN_CONFIG=$(CURDIR)/flow/$(1)/backend$(REVISION_SUFFIX).mk \
  SPREAD_STAGE=$(2) SPREAD_PARASITICS=$(3) SPREAD_REPORT=$(4) RUN_LOG_NAME_STEM=timer_spread_$(2))
endef

timer-spread-level:
	mkdir -p $(SPREAD_BUILD)
	$(call spread_stage,$(SPREAD_LEVEL),5_1_grt,global_route,$(SPREAD_BUILD)/$(SPREAD_LEVEL).grt.tsv)
	$(call spread_stage,$(SPREAD_LEVEL),6_final,$(FLOW_BUILD)/$(SPREAD_LEVEL)/results/asap7/$(SPREAD_LEVEL)/base/6_final.spef,$(SPREAD_BUILD)/$(SPREAD_LEVEL).final.tsv)

timer-spread:
	status=0; \
	for level in txr_slice txr_top; do \
	  run=build/signoff/$${level}$(GRADE_SUFFIX); \
	  $(call dry_lock,$(FLOW_BUILD)/$$level.lock) $(MAKE) --no-print-directory timer-spread-level SPREAD_LEVEL=$$level || status=1; \
	  for stage in grt final; do \
	    for check in setup hold; do \
	      corner=$$(test $$check = setup && echo SS || echo FF); \
	      echo "$$level, $$stage against $$run, $$check at $$corner"; \
	      python3 scripts/timer_spread.py $(SPREAD_BUILD)/$$level.$$stage.tsv $$run/timing/func/$$corner/sta.tsv \
	        --check $$check > $(SPREAD_BUILD)/$$level.$$stage.$$check.txt || status=1; \
	      cat $(SPREAD_BUILD)/$$level.$$stage.$$check.txt; \
	    done; \
	  done; \
	done; \
	exit $$status

# The slice's table set against the top's sign-off run shares too few ends
# with it, so the comparison must refuse it.
.PHONY: timer-spread-fail
timer-spread-fail:
	@if python3 scripts/timer_spread.py $(SPREAD_BUILD)/txr_slice.grt.tsv \
	     build/signoff/txr_top$(GRADE_SUFFIX)/timing/func/SS/sta.tsv > $(SPREAD_BUILD)/fail.log 2>&1; then \
	  echo "timer-spread-fail: the comparison took the slice's table for the top"; exit 1; fi
	@grep -q 'sign-off endpoints are in the flow' $(SPREAD_BUILD)/fail.log \
	  || { cat $(SPREAD_BUILD)/fail.log; echo "timer-spread-fail: it failed for another reason"; exit 1; }
	@echo "timer-spread-fail: the comparison failed as it must"
