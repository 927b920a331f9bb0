# ============================================================================
# config-b.mk  Layout settings of revision b of the top
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# Estimates come from the extraction rules, which read the clock nets under
# their spacing rules as extraction does (runs/timer_spread_1.rst).
export LAYER_PARASITICS_FILE = $(FLOW_PROJECT)/flow/estimate_rules.tcl
