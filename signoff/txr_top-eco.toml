# ============================================================================
# txr_top-eco.toml  Sign-off configuration of the top's ECO revision
# ============================================================================

include = ["signoff/txr_top.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top.modes.toml"]
name    = "txr_top-eco"
design  = "designs/txr_top-eco.json"

# ============================================================================
# Layout
# ============================================================================
# The top's netlist and layout are the base's. Only the merged slice GDS and
# the slice's views differ.
[files]
synth = "build/flow/txr_top/results/asap7/txr_top/base/1_2_yosys.v"
def   = "build/flow/txr_top/results/asap7/txr_top/eco/6_final.def"
gds   = "build/flow/txr_top/results/asap7/txr_top/eco/6_final.gds"

# ============================================================================
# Slices
# ============================================================================
[[macro]]
name  = "txr_slice"
lef   = "build/flow/txr_slice/views-eco/txr_slice.lef"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/eco/6_final.gds"
lib   = { slow = "build/flow/txr_slice/views-eco/txr_slice_slow.lib", fast = "build/flow/txr_slice/views-eco/txr_slice_fast.lib", typical = "build/flow/txr_slice/views-eco/txr_slice_typical.lib" }

# ============================================================================
# Frozen
# ============================================================================
# The top's database, DEF and parasitics are the base's, copied byte for
# byte, so the frozen comparison starts from the base's routed netlist: the
# sign-off command refuses a start that equals the final layout.
[frozen]
start = "build/flow/txr_top/results/asap7/txr_top/base/6_final.v"
keep  = ["ports", "netlist", "clock_tree", "logic"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
