# ============================================================================
# txr_slice-eco.toml  Sign-off configuration of the slice's ECO revision
# ============================================================================

include = ["signoff/txr_slice.limits.toml", "signoff/txr_slice.common.toml", "signoff/txr_slice.modes.toml"]
name    = "txr_slice-eco"
design  = "designs/txr_slice-eco.json"

# ============================================================================
# Files
# ============================================================================
# The synthesized netlist is the patched RTL's, for the equivalence check of
# the changed layout. The layout is the base's routed slice with the ECO
# script applied.
[files]
synth = "build/eco/flow/txr_slice/synth/txr_slice.v"
def   = "build/flow/txr_slice/results/asap7/txr_slice/eco/6_final.def"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/eco/6_final.gds"

# ============================================================================
# Frozen
# ============================================================================
# Everything that the ECO must not touch: the clock tree, every placed cell
# of the base, the pins and the outline.
[frozen]
start = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.def"
keep  = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# ============================================================================
# ECO size
# ============================================================================
[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 300

[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_moved"
max    = 300
