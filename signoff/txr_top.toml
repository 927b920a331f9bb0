# ============================================================================
# txr_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/txr_top.limits.toml"
design  = "designs/txr_top.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/txr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txr_top.shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched into the slice chains by location"
