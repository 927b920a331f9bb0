# ============================================================================
# signoff.mk  Every level to GDS, sign-off and the own checks
# ============================================================================

OWN_CHECKS := flat-timing ir-sum scan-shift check-reset-netlist check-slvt check-floorplan

.PHONY: signoff own-checks

# The slice runs first, because the top reads its views and GDS and its
# sign-off verdict. Every own check runs even when one fails, and the target
# fails at the end if any did.
signoff:
	$(MAKE) --no-print-directory signoff-slice
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then echo "own check $$check: PASS"; \
	  else echo "own check $$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
