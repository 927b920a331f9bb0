# ============================================================================
# top_layer_rc.tcl  Resistance of the M8 and M9 supply mesh
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). Their sheet values are those of the
# extraction rules, and the capacitance is M7's, since no signal runs there.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
