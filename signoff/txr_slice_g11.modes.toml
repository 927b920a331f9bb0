# ============================================================================
# txr_slice_g11.modes.toml  Modes of the slice at the 1.1 GHz grade
# ============================================================================

# The functional constraints take the grade's period from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/txr_slice.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/txr_slice.shift.sdc"]
