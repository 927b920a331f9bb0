# ============================================================================
# txr_slice.toml  Sign-off configuration of the slice
# ============================================================================

include = ["signoff/txr_slice.limits.toml", "signoff/txr_slice.common.toml", "signoff/txr_slice.modes.toml"]
design  = "designs/txr_slice.json"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/flow/txr_slice/synth/txr_slice.v"
def   = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.def"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"

