# ============================================================================
# grade.mk  Targets of the 1.1 GHz grade g11
# ============================================================================

# Each target of the grade is the 1.0 GHz target run with GRADE=g11, which
# moves every build folder to build/g11 and every sign-off configuration to
# its _g11 name.
GRADE_TARGETS := synth-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice slice-views \
                 synth-top place-top cts-top grt-top route-top gds-top picture-top \
                 signoff-slice signoff-top own-checks \
                 check-flow-slice check-flow-top check-floorplan early-slice early-top \
                 equiv-slice equiv-top equiv-top-routed flat-timing ir-sum scan-shift \
                 check-reset-netlist check-slvt hold-classes loop-paths views-top timer-spread

.PHONY: $(addsuffix -g11,$(GRADE_TARGETS)) signoff-g11

$(addsuffix -g11,$(GRADE_TARGETS)):
	+$(MAKE) --no-print-directory GRADE=g11 $(@:-g11=)

signoff-g11:
	$(MAKE) --no-print-directory signoff-slice-g11
	$(MAKE) --no-print-directory signoff-top-g11
	$(MAKE) --no-print-directory own-checks-g11
