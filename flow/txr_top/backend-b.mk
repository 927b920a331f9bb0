# ============================================================================
# backend-b.mk  Clock tree to GDS settings of revision b of the top
# ============================================================================

include $(dir $(DESIGN_CONFIG))backend.mk
include $(dir $(DESIGN_CONFIG))config-b.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The chains are stitched again on the built tree before the branches are
# balanced and timing is repaired by the base hook.
export POST_CTS_TCL      = $(FLOW_PROJECT)/flow/top_post_cts_b.tcl
export BASE_POST_CTS_TCL = $(FLOW_PROJECT)/flow/top_post_cts.tcl
export SCAN_RESTITCH_TCL = $(FLOW_PROJECT)/flow/scan_restitch.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The setup margin covers the largest amount by which global route reads an
# end better than sign-off, of the ends within 100 ps of the worst: 15.1 ps
# on revision b's own top (runs/revision_b.rst), in place of release 1.2's
# 80 ps. The hold margin of 10 ps stays, since the ends within 5 ps of the
# worst hold slack read at most 3.2 ps better at FF.
export SETUP_SLACK_MARGIN = 16

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each gate input is timed alone, as sign-off times it.
export VIEWS_TIMER_TCL = $(FLOW_PROJECT)/tools/gate_inputs.tcl
