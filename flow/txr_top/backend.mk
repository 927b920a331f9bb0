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
export CLOCK_TREE_MAX_SKEW     = 30
export CLOCK_DELAY_CELL        = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 12
export CLOCK_DELAY_LIMIT       = 20
export CLOCK_SLICE_SLEW        = 40

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The repair reads the functional constraints, where the AXI4-Lite inputs
# are timed against csr_clk. In the shift mode they are timed against the
# mean core_clk arrival at the port registers, which csr_clk's registers
# trail by about 80 ps at FF, so the functional hold margin is 40 ps.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 40

# Slew is repaired on global-route estimates, before the hold buffers go in.
# With the hold margin above, the scan enable's leaf nets came out 18 ps over
# the 320 ps limit after extraction, so slew is repaired to 15% below it.
export SLEW_MARGIN = 15

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(FLOW_PROJECT)/flow/top_layer_rc.tcl

# The slice's GDS is merged once the slice has one. Until then the slice,
# like the ring macros inside it, is an empty cell of the merged GDS.
SLICE_GDS = $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(wildcard $(SLICE_GDS))
export GDS_ALLOW_EMPTY = fakeregfile.*$(if $(wildcard $(SLICE_GDS)),,|txr_slice)
