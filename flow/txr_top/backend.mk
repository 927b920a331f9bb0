# ============================================================================
# backend.mk  Clock tree to GDS settings of the top
# ============================================================================

# The stages after placement read this file in place of config.mk, so that a
# change here restarts the flow at the clock tree and leaves placement alone.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk, the slice tree and the register trees are built in the PRE
# hook, so the flow's own call only keeps them. Timing is repaired in the
# POST hook, once both branches are balanced and the committed constraints
# have been read again against the built tree.
export PRE_CTS_TCL             = $(FLOW_PROJECT)/flow/top_clock_tree.tcl
export CTS_ARGS                = -keep_tree
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_PROJECT)/flow/top_post_cts.tcl
export TOP_CONSTRAINTS         = $(FLOW_PROJECT)/constraints/txr_top.func.sdc
export TOP_SHIFT_CONSTRAINTS   = $(FLOW_PROJECT)/constraints/txr_top.shift.sdc
export CLOCK_TREE_MAX_SKEW     = 30
export CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 12
export CLOCK_DELAY_LIMIT       = 20
export CLOCK_SLICE_SLEW        = 40

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Repair after the tree and after global routing sees the shift mode beside
# the functional one, so the hold margin is the functional mode's own. At
# global route the repair read the long port paths of the refetch outputs
# about 40 ps short of their sign-off slack and left them at +62 ps after
# routing. It aims 80 ps higher to keep the setup slack of the last release.
export SETUP_SLACK_MARGIN   = 80
export HOLD_SLACK_MARGIN    = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_PROJECT)/flow/top_shift_mode.tcl

# The grade estimates wires from the extraction rules, and its setup margin
# covers the largest amount by which global route then reads an end better
# than sign-off, of the ends within 100 ps of the worst (11.5 ps on release
# 1.2's top).
ifeq ($(SPEED_GRADE),g11)
export SETUP_SLACK_MARGIN = 12
endif

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_PROJECT)/flow/top_layer_rc.tcl

# The slice's GDS is merged once the slice has one. Until then the slice,
# like the ring macros inside it, is an empty cell of the merged GDS.
SLICE_GDS = $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(wildcard $(SLICE_GDS)),,|txr_slice)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The grade's timing views time the inputs of a gate one at a time, as
# sign-off does (see the slice's settings).
ifeq ($(SPEED_GRADE),g11)
export VIEWS_TIMER_TCL = $(FLOW_PROJECT)/tools/gate_inputs.tcl
endif
