# ============================================================================
# txr_top-metal.toml  Sign-off configuration of the top's metal revision
# ============================================================================

include = ["signoff/txr_top.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top.modes.toml"]
name    = "txr_top-metal"
design  = "designs/txr_top-metal.json"

# ============================================================================
# Files
# ============================================================================
# The synthesized netlist is the patched RTL's, for the equivalence check of
# the changed layout. The layout is the routed base top with its spare cells
# rewired by the metal script.
[files]
synth = "build/metal/flow/txr_top/synth/txr_top.v"
def   = "build/flow/txr_top/results/asap7/txr_top/metal/6_final.def"
gds   = "build/flow/txr_top/results/asap7/txr_top/metal/6_final.gds"

# ============================================================================
# Slices
# ============================================================================
[[macro]]
name  = "txr_slice"
lef   = "build/flow/txr_slice/views/txr_slice.lef"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
lib   = { slow = "build/flow/txr_slice/views/txr_slice_slow.lib", fast = "build/flow/txr_slice/views/txr_slice_fast.lib", typical = "build/flow/txr_slice/views/txr_slice_typical.lib" }

# ============================================================================
# Frozen
# ============================================================================
# Only wires and vias may change: every cell of the base top, fill and tie
# cells included, stays in its place with its size.
[frozen]
start = "build/flow/txr_top/results/asap7/txr_top/base/6_final.def"
keep  = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
