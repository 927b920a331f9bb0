# ============================================================================
# txr_top_g11.modes.toml  Modes of the top at the 1.1 GHz grade
# ============================================================================

# The functional constraints take the grade's period from CORE_PERIOD_PS,
# and their port budgets follow it.
[[mode]]
name = "func"
sdc  = ["constraints/txr_top.func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc  = ["constraints/txr_top.shift.sdc"]
