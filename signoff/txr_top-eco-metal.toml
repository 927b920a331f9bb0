# ============================================================================
# txr_top-eco-metal.toml  Sign-off of the top with ECO slices, metal revision
# ============================================================================

include = ["signoff/txr_top.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top.modes.toml"]
name    = "txr_top-eco-metal"
design  = "designs/txr_top-eco-metal.json"

# ============================================================================
# Files
# ============================================================================
# The top's RTL is the same in the metal and the hold-and-metal revisions,
# since the hold ECO changes only the slice, so the metal revision's
# synthesized top is the reference. The layout is the metal top with the ECO
# slice's GDS merged in.
[files]
synth = "build/metal/flow/txr_top/synth/txr_top.v"
def   = "build/flow/txr_top/results/asap7/txr_top/eco-metal/6_final.def"
gds   = "build/flow/txr_top/results/asap7/txr_top/eco-metal/6_final.gds"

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
