# ============================================================================
# txr_top.modes.toml  Modes of the top at 1.0 GHz
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/txr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txr_top.shift.sdc"]
