# ============================================================================
# views_timer.tcl  Gate inputs timed one at a time for the views
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together by default, and its timing models assume this wherever the parent
# could hold a port constant. Sign-off times each input alone, so the views
# are written the same way.
set_joint_inputs 0
