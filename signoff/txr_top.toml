# ============================================================================
# txr_top.toml  Sign-off configuration of the top
# ============================================================================

include = ["signoff/txr_top.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top.modes.toml"]
design  = "designs/txr_top.json"

# ============================================================================
# Layout
# ============================================================================
[files]
synth = "build/flow/txr_top/results/asap7/txr_top/base/1_2_yosys.v"
def   = "build/flow/txr_top/results/asap7/txr_top/base/6_final.def"
gds   = "build/flow/txr_top/results/asap7/txr_top/base/6_final.gds"

# ============================================================================
# Slices
# ============================================================================
[[macro]]
name  = "txr_slice"
lef   = "build/flow/txr_slice/views/txr_slice.lef"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
lib   = { slow = "build/flow/txr_slice/views/txr_slice_slow.lib", fast = "build/flow/txr_slice/views/txr_slice_fast.lib", typical = "build/flow/txr_slice/views/txr_slice_typical.lib" }

