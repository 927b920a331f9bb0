# ============================================================================
# txr_slice.common.toml  Sign-off settings of both revisions of the slice
# ============================================================================

# ============================================================================
# Power
# ============================================================================
# The supplies are fed over the slice's own pins, its M6 straps, as the top
# feeds them from its M7 straps.
[power]
mode     = "func"
workload = "test=workload"

# ============================================================================
# Port budgets
# ============================================================================
# Every slice pin faces a register of the top placed beside it, so 300 ps of
# each cycle lie outside the slice in both modes.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ============================================================================
# Ring macro
# ============================================================================
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after global placement"
