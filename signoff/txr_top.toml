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
# Port budgets
# ============================================================================
# The interface budgets are locked. Clock, resets and scan ports take the
# specification's drive and load, and in the shift mode every port has 2 ns
# of the 10 ns period outside the block.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5

# ============================================================================
# Slices
# ============================================================================
[[macro]]
name  = "txr_slice"
lef   = "build/flow/txr_slice/views/txr_slice.lef"
lib   = { slow = "build/flow/txr_slice/views/txr_slice_slow.lib", fast = "build/flow/txr_slice/views/txr_slice_fast.lib", typical = "build/flow/txr_slice/views/txr_slice_typical.lib" }

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched into the slice chains by location"
