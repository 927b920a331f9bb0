# ============================================================================
# slice_case_analysis.tcl  Scan enable held low for global-route repair
# ============================================================================

# The constraints that the clock-tree stage writes lose the case analysis
# of scan_en. Under it the timer reads the inputs of a gate that carry one
# signal as switching together, which slows some paths into the ring macros
# by up to 100 ps at the slow corner, and the slice's timing views are
# written under it. The repair at global route must see those paths too.
set_case_analysis 0 [get_ports scan_en]
