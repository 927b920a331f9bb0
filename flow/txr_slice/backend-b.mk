# ============================================================================
# backend-b.mk  Clock tree to GDS settings of revision b of the slice
# ============================================================================

include $(dir $(DESIGN_CONFIG))backend.mk
include $(dir $(DESIGN_CONFIG))config-b.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each macro clock pin sits behind a clock gate of its own. The hooks find
# the gated banks by query and give each gate its bank buffer.
export PRE_CTS_TCL       = $(FLOW_PROJECT)/flow/slice_cts_pre_b.tcl
export POST_CTS_TCL      = $(FLOW_PROJECT)/flow/slice_cts_post_b.tcl
export BASE_POST_CTS_TCL = $(FLOW_PROJECT)/flow/slice_cts_post.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The chains are stitched again by clock leaf once the tree is built, and
# the short links left get delay cells before the repair (runs/scan_hold_causes.rst).
export SCAN_RESTITCH_TCL  = $(FLOW_PROJECT)/flow/scan_restitch.tcl
export SCAN_LINK_HOLD_TCL = $(FLOW_PROJECT)/flow/scan_link_hold.tcl

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The setup margin covers the largest amount by which global route reads an
# end better than sign-off, of the ends within 100 ps of the worst: 3.8 ps
# on revision b's own slice (runs/revision_b.rst). The hold margin of 12 ps
# stays, since the same ends read up to 10.4 ps better at FF.
export SETUP_SLACK_MARGIN   = 4
export POST_GLOBAL_ROUTE_TCL = $(FLOW_PROJECT)/flow/slice_grt_post_b.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Each gate input is timed alone, as sign-off times it.
export VIEWS_TIMER_TCL = $(FLOW_PROJECT)/tools/gate_inputs.tcl
