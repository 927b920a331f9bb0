# ============================================================================
# backend.mk  Clock tree to GDS settings of the slice
# ============================================================================

# The stages after placement read this file in place of config.mk, so that a
# change here restarts the flow at the clock tree and leaves placement alone.
include $(dir $(DESIGN_CONFIG))config.mk

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Timing repair runs in the post-tree hook, after the committed constraints
# have been read again against the built tree.
export PRE_CTS_TCL            = $(FLOW_PROJECT)/flow/slice_cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_PROJECT)/flow/slice_cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(FLOW_PROJECT)/constraints/txr_slice.func.sdc
export CLOCK_WIRE_LAYER       = M5
export BANK_CLOCK_BUFFER      = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -max_skew 25 -buf_list {$(CLOCK_BUFFERS)}

# LVT buffers keep the insertion inside its budget, where the platform's
# RVT pick took 255 ps at the slow corner.
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 12

# The grade's setup margin covers the largest amount by which global-route
# estimates from the extraction rules read an end better than sign-off, of
# the ends within 100 ps of the worst (17.1 ps on release 1.2's slice).
ifeq ($(SPEED_GRADE),g11)
export SETUP_SLACK_MARGIN = 18
endif

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The grade's timing views time the inputs of a gate one at a time, as
# sign-off does. With the timer's default, inputs that carry one signal
# switch together wherever the parent might hold a port constant, and the
# first grade slice's view claimed a minimum period of 938.7 ps where its
# own sessions and sign-off found 882 and 863 ps.
ifeq ($(SPEED_GRADE),g11)
export VIEWS_TIMER_TCL = $(FLOW_PROJECT)/tools/gate_inputs.tcl
endif
