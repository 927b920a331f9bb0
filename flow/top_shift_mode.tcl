# ============================================================================
# top_shift_mode.tcl  Shift mode beside the functional mode for repair
# ============================================================================

# The AXI4-Lite inputs are timed against csr_clk in the functional mode and
# against core_clk's mean register arrival in the shift mode, where the CSR
# registers are clocked later than that mean. Repair that reads only the
# functional constraints leaves their shift-mode hold short. A second mode,
# with a scene for each corner, puts those ends in front of every later
# repair of this stage. Naming the first mode drops the constraints that
# were read before, so the functional constraints are read again.

set ::clock_tree_built 1
set_mode func
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]

set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc $::env(TOP_SHIFT_CONSTRAINTS)
set_propagated_clock [all_clocks]

# The stage writes the constraints of the current mode.
set_mode func
