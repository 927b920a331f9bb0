# ============================================================================
# txr_slice_g11.toml  Sign-off configuration of the slice at 1.1 GHz
# ============================================================================

include = ["signoff/txr_slice_g11.limits.toml", "signoff/txr_slice.common.toml", "signoff/txr_slice_g11.modes.toml"]
design  = "designs/txr_slice_g11.json"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/g11/flow/txr_slice/synth/txr_slice.v"
def   = "build/g11/flow/txr_slice/results/asap7/txr_slice/base/6_final.def"
gds   = "build/g11/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
