# ============================================================================
# signoff.mk  Every level to GDS, sign-off and the own checks
# ============================================================================

OWN_CHECKS := flat-timing ir-sum scan-shift check-reset-netlist check-slvt check-floorplan equiv-top-routed

.PHONY: signoff own-checks

# Both revisions, the base first. In each the slice runs first, because the
# top reads its views and GDS and its sign-off verdict. Every step runs even
# when an earlier one fails, and the target fails at the end if any did.
SIGNOFF_STEPS := signoff-slice signoff-top own-checks signoff-slice-eco signoff-top-eco own-checks-eco \
                 signoff-top-metal own-checks-metal signoff-top-eco-metal own-checks-eco-metal

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
