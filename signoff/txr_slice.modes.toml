# ============================================================================
# txr_slice.modes.toml  Modes of the slice at 1.0 GHz
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txr_slice.shift.sdc"]
