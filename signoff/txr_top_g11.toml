# ============================================================================
# txr_top_g11.toml  Sign-off configuration of the top at 1.1 GHz
# ============================================================================

include = ["signoff/txr_top_g11.limits.toml", "signoff/txr_top.common.toml", "signoff/txr_top_g11.modes.toml"]
design  = "designs/txr_top_g11.json"

# ============================================================================
# Layout
# ============================================================================
[files]
synth = "build/g11/flow/txr_top/results/asap7/txr_top/base/1_2_yosys.v"
def   = "build/g11/flow/txr_top/results/asap7/txr_top/base/6_final.def"
gds   = "build/g11/flow/txr_top/results/asap7/txr_top/base/6_final.gds"

# ============================================================================
# Slices
# ============================================================================
# The slices are the grade's, and their sign-off run is the grade's.
[[macro]]
name   = "txr_slice"
report = "build/signoff/txr_slice_g11/report.json"
lef    = "build/g11/flow/txr_slice/views/txr_slice.lef"
gds    = "build/g11/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
lib    = { slow = "build/g11/flow/txr_slice/views/txr_slice_slow.lib", fast = "build/g11/flow/txr_slice/views/txr_slice_fast.lib", typical = "build/g11/flow/txr_slice/views/txr_slice_typical.lib" }

