# ============================================================================
# flat.mk  laypnr command line of the flat timing script
# ============================================================================

FLAT_LAYOUT_EXE ?= /usr/local/bin/laypnr
FLAT_THREADS    ?= 2

# Runs scripts/flat_timing.tcl with the FLAT_* variables given, keeps the
# whole log, and prints it without the library reads and the summed SPEF
# entries of placement estimates.
# $(call flat_run,LOG,VARIABLES)
define flat_run
env $(2) $(FLAT_LAYOUT_EXE) -exit -no_splash -threads $(FLAT_THREADS) -log $(1) \
  $(CURDIR)/scripts/flat_timing.tcl > /dev/null; status=$$?; \
  grep -a -v '^read \|STA-3280\|^generated-by' $(1); \
  if [ $$status -ne 0 ] && ! grep -q ': FAIL' $(1); then echo "flat timing: FAIL, the layout tool ended with status $$status"; fi; \
  exit $$status
endef
