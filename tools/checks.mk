# ============================================================================
# checks.mk  Simulator and layout tool command lines of the checks
# ============================================================================

CHECK_SIMULATOR ?= poppy
CHECK_LAYOUT    ?= /usr/local/bin/laypnr

# Four-state run of a file list, with the kit's cells at zero delay. The
# scripts fill in {files} and {top}, and add their plusargs.
export CHECK_SIMULATE = $(CHECK_SIMULATOR) sim --threads 1 -nospecify -f {files} --top {top}

# $(call write_netlist,DATABASE,NETLIST)
define write_netlist
NETLIST_DATABASE=$(1) NETLIST_OUTPUT=$(2) \
  $(CHECK_LAYOUT) -exit -no_splash -threads 1 -log $(2).log scripts/scan_shift.tcl > /dev/null \
  || { tail -5 $(2).log; rm -f $(2); exit 1; }
endef
