# ============================================================================
# txr_top-b.toml  Sign-off configuration of revision b of the top
# ============================================================================

include = ["signoff/txr_top.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top.modes.toml"]
name    = "txr_top-b"
design  = "designs/txr_top-b.json"

# ============================================================================
# Layout
# ============================================================================
[files]
synth = "build/b/flow/txr_top/results/asap7/txr_top/base/1_2_yosys.v"
def   = "build/b/flow/txr_top/results/asap7/txr_top/base/6_final.def"
gds   = "build/b/flow/txr_top/results/asap7/txr_top/base/6_final.gds"

# ============================================================================
# Slices
# ============================================================================
# The slices are revision b's, and their sign-off run is revision b's.
[[macro]]
name   = "txr_slice"
report = "build/signoff/txr_slice-b/report.json"
lef    = "build/b/flow/txr_slice/views/txr_slice.lef"
gds    = "build/b/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
lib    = { slow = "build/b/flow/txr_slice/views/txr_slice_slow.lib", fast = "build/b/flow/txr_slice/views/txr_slice_fast.lib", typical = "build/b/flow/txr_slice/views/txr_slice_typical.lib" }
