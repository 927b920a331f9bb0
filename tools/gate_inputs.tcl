# ============================================================================
# gate_inputs.tcl  Gate inputs timed one at a time, as sign-off does
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together by default, and its timing models assume this wherever the parent
# could hold a port constant. Sign-off times each input alone, and the
# grade's views and flat timing do the same.
set_joint_inputs 0
