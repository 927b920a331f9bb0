# ============================================================================
# signoff.mk  Every level to GDS, sign-off and the own checks
# ============================================================================

OWN_CHECKS := flat-timing ir-sum scan-shift check-reset-netlist check-slvt check-floorplan equiv-top-routed

.PHONY: signoff own-checks

# Every revision at 1.0 GHz, the base first, then the 1.1 GHz grade, then
# revision b. In
# each the slice runs first, because the top reads its views and GDS and its
# sign-off verdict. Every step runs even when an earlier one fails, and the
# target fails at the end if any did.
SIGNOFF_STEPS := signoff-slice signoff-top own-checks signoff-slice-eco signoff-top-eco own-checks-eco \
                 signoff-top-metal own-checks-metal signoff-top-eco-metal own-checks-eco-metal \
                 signoff-slice-g11 signoff-top-g11 own-checks-g11 \
                 signoff-slice-b signoff-top-b own-checks-b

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

# ----------------------------------------------------------------------------
# Release bars
# ----------------------------------------------------------------------------
# The release bars compare each configuration's figures with the record, so
# they run after make signoff, each into a folder of its own that leaves the
# recorded runs in place for the hand-off.
RELEASE_CONFIGS := txr_slice txr_top txr_slice-eco txr_top-eco txr_top-metal txr_top-eco-metal \
                   txr_slice_g11 txr_top_g11 txr_slice-b txr_top-b

.PHONY: release-bars
release-bars:
	@failed=""; \
	for name in $(RELEASE_CONFIGS); do \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_CORES) --release --out build/signoff-release/$$name \
	    || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release-bars: failed:$$failed"; exit 1; fi; \
	echo "make release-bars: every configuration passed"
