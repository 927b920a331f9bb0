# ============================================================================
# txr_slice-b.toml  Sign-off configuration of revision b of the slice
# ============================================================================

include = ["signoff/txr_slice.limits.toml", "signoff/txr_slice.common.toml", "signoff/txr_slice.modes.toml"]
name    = "txr_slice-b"
design  = "designs/txr_slice-b.json"

# ============================================================================
# Files
# ============================================================================
[files]
synth = "build/b/flow/txr_slice/synth/txr_slice.v"
def   = "build/b/flow/txr_slice/results/asap7/txr_slice/base/6_final.def"
gds   = "build/b/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
