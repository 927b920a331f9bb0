# ============================================================================
# txr_top.common.toml  Sign-off settings of both revisions of the top
# ============================================================================

# ============================================================================
# Power
# ============================================================================
# The top is fed from the bump grid of the specification's power section,
# each bump as four points on the M9 straps under its pad.
[power]
mode     = "func"
workload = "test=workload"
# --- bump feed points: begin ---
# Written by scripts/bump_sources.py from build/flow/txr_top/results/asap7/txr_top/base/6_final.def,
# four points on the M9 straps under each 16 um pad of the bump grid.
sources.VDD = [
  ["M9", 19.000, 21.000], ["M9", 19.000, 29.000], ["M9", 27.000, 21.000], ["M9", 27.000, 29.000],
  ["M9", 69.000, 21.000], ["M9", 69.000, 29.000], ["M9", 77.000, 21.000], ["M9", 77.000, 29.000],
  ["M9", 119.000, 21.000], ["M9", 119.000, 29.000], ["M9", 127.000, 21.000], ["M9", 127.000, 29.000],
  ["M9", 169.000, 21.000], ["M9", 169.000, 29.000], ["M9", 177.000, 21.000], ["M9", 177.000, 29.000],
  ["M9", 219.000, 21.000], ["M9", 219.000, 29.000], ["M9", 227.000, 21.000], ["M9", 227.000, 29.000],
  ["M9", 269.000, 21.000], ["M9", 269.000, 29.000], ["M9", 277.000, 21.000], ["M9", 277.000, 29.000],
  ["M9", 319.000, 21.000], ["M9", 319.000, 29.000], ["M9", 327.000, 21.000], ["M9", 327.000, 29.000],
  ["M9", 369.000, 21.000], ["M9", 369.000, 29.000], ["M9", 377.000, 21.000], ["M9", 377.000, 29.000],
  ["M9", 419.000, 21.000], ["M9", 419.000, 29.000], ["M9", 427.000, 21.000], ["M9", 427.000, 29.000],
  ["M9", 19.000, 71.000], ["M9", 19.000, 79.000], ["M9", 27.000, 71.000], ["M9", 27.000, 79.000],
  ["M9", 69.000, 71.000], ["M9", 69.000, 79.000], ["M9", 77.000, 71.000], ["M9", 77.000, 79.000],
  ["M9", 119.000, 71.000], ["M9", 119.000, 79.000], ["M9", 127.000, 71.000], ["M9", 127.000, 79.000],
  ["M9", 169.000, 71.000], ["M9", 169.000, 79.000], ["M9", 177.000, 71.000], ["M9", 177.000, 79.000],
  ["M9", 219.000, 71.000], ["M9", 219.000, 79.000], ["M9", 227.000, 71.000], ["M9", 227.000, 79.000],
  ["M9", 269.000, 71.000], ["M9", 269.000, 79.000], ["M9", 277.000, 71.000], ["M9", 277.000, 79.000],
  ["M9", 319.000, 71.000], ["M9", 319.000, 79.000], ["M9", 327.000, 71.000], ["M9", 327.000, 79.000],
  ["M9", 369.000, 71.000], ["M9", 369.000, 79.000], ["M9", 377.000, 71.000], ["M9", 377.000, 79.000],
  ["M9", 419.000, 71.000], ["M9", 419.000, 79.000], ["M9", 427.000, 71.000], ["M9", 427.000, 79.000],
  ["M9", 19.000, 121.000], ["M9", 19.000, 129.000], ["M9", 27.000, 121.000], ["M9", 27.000, 129.000],
  ["M9", 69.000, 121.000], ["M9", 69.000, 129.000], ["M9", 77.000, 121.000], ["M9", 77.000, 129.000],
  ["M9", 119.000, 121.000], ["M9", 119.000, 129.000], ["M9", 127.000, 121.000], ["M9", 127.000, 129.000],
  ["M9", 169.000, 121.000], ["M9", 169.000, 129.000], ["M9", 177.000, 121.000], ["M9", 177.000, 129.000],
  ["M9", 219.000, 121.000], ["M9", 219.000, 129.000], ["M9", 227.000, 121.000], ["M9", 227.000, 129.000],
  ["M9", 269.000, 121.000], ["M9", 269.000, 129.000], ["M9", 277.000, 121.000], ["M9", 277.000, 129.000],
  ["M9", 319.000, 121.000], ["M9", 319.000, 129.000], ["M9", 327.000, 121.000], ["M9", 327.000, 129.000],
  ["M9", 369.000, 121.000], ["M9", 369.000, 129.000], ["M9", 377.000, 121.000], ["M9", 377.000, 129.000],
  ["M9", 419.000, 121.000], ["M9", 419.000, 129.000], ["M9", 427.000, 121.000], ["M9", 427.000, 129.000],
  ["M9", 19.000, 171.000], ["M9", 19.000, 179.000], ["M9", 27.000, 171.000], ["M9", 27.000, 179.000],
  ["M9", 69.000, 171.000], ["M9", 69.000, 179.000], ["M9", 77.000, 171.000], ["M9", 77.000, 179.000],
  ["M9", 119.000, 171.000], ["M9", 119.000, 179.000], ["M9", 127.000, 171.000], ["M9", 127.000, 179.000],
  ["M9", 169.000, 171.000], ["M9", 169.000, 179.000], ["M9", 177.000, 171.000], ["M9", 177.000, 179.000],
  ["M9", 219.000, 171.000], ["M9", 219.000, 179.000], ["M9", 227.000, 171.000], ["M9", 227.000, 179.000],
  ["M9", 269.000, 171.000], ["M9", 269.000, 179.000], ["M9", 277.000, 171.000], ["M9", 277.000, 179.000],
  ["M9", 319.000, 171.000], ["M9", 319.000, 179.000], ["M9", 327.000, 171.000], ["M9", 327.000, 179.000],
  ["M9", 369.000, 171.000], ["M9", 369.000, 179.000], ["M9", 377.000, 171.000], ["M9", 377.000, 179.000],
  ["M9", 419.000, 171.000], ["M9", 419.000, 179.000], ["M9", 427.000, 171.000], ["M9", 427.000, 179.000],
]
sources.VSS = [
  ["M9", 44.000, 21.000], ["M9", 44.000, 29.000], ["M9", 52.000, 21.000], ["M9", 52.000, 29.000],
  ["M9", 94.000, 21.000], ["M9", 94.000, 29.000], ["M9", 102.000, 21.000], ["M9", 102.000, 29.000],
  ["M9", 144.000, 21.000], ["M9", 144.000, 29.000], ["M9", 152.000, 21.000], ["M9", 152.000, 29.000],
  ["M9", 194.000, 21.000], ["M9", 194.000, 29.000], ["M9", 202.000, 21.000], ["M9", 202.000, 29.000],
  ["M9", 244.000, 21.000], ["M9", 244.000, 29.000], ["M9", 252.000, 21.000], ["M9", 252.000, 29.000],
  ["M9", 294.000, 21.000], ["M9", 294.000, 29.000], ["M9", 302.000, 21.000], ["M9", 302.000, 29.000],
  ["M9", 344.000, 21.000], ["M9", 344.000, 29.000], ["M9", 352.000, 21.000], ["M9", 352.000, 29.000],
  ["M9", 394.000, 21.000], ["M9", 394.000, 29.000], ["M9", 402.000, 21.000], ["M9", 402.000, 29.000],
  ["M9", 444.000, 19.000], ["M9", 444.000, 23.000], ["M9", 444.000, 27.000], ["M9", 444.000, 31.000],
  ["M9", 44.000, 71.000], ["M9", 44.000, 79.000], ["M9", 52.000, 71.000], ["M9", 52.000, 79.000],
  ["M9", 94.000, 71.000], ["M9", 94.000, 79.000], ["M9", 102.000, 71.000], ["M9", 102.000, 79.000],
  ["M9", 144.000, 71.000], ["M9", 144.000, 79.000], ["M9", 152.000, 71.000], ["M9", 152.000, 79.000],
  ["M9", 194.000, 71.000], ["M9", 194.000, 79.000], ["M9", 202.000, 71.000], ["M9", 202.000, 79.000],
  ["M9", 244.000, 71.000], ["M9", 244.000, 79.000], ["M9", 252.000, 71.000], ["M9", 252.000, 79.000],
  ["M9", 294.000, 71.000], ["M9", 294.000, 79.000], ["M9", 302.000, 71.000], ["M9", 302.000, 79.000],
  ["M9", 344.000, 71.000], ["M9", 344.000, 79.000], ["M9", 352.000, 71.000], ["M9", 352.000, 79.000],
  ["M9", 394.000, 71.000], ["M9", 394.000, 79.000], ["M9", 402.000, 71.000], ["M9", 402.000, 79.000],
  ["M9", 444.000, 69.000], ["M9", 444.000, 73.000], ["M9", 444.000, 77.000], ["M9", 444.000, 81.000],
  ["M9", 44.000, 121.000], ["M9", 44.000, 129.000], ["M9", 52.000, 121.000], ["M9", 52.000, 129.000],
  ["M9", 94.000, 121.000], ["M9", 94.000, 129.000], ["M9", 102.000, 121.000], ["M9", 102.000, 129.000],
  ["M9", 144.000, 121.000], ["M9", 144.000, 129.000], ["M9", 152.000, 121.000], ["M9", 152.000, 129.000],
  ["M9", 194.000, 121.000], ["M9", 194.000, 129.000], ["M9", 202.000, 121.000], ["M9", 202.000, 129.000],
  ["M9", 244.000, 121.000], ["M9", 244.000, 129.000], ["M9", 252.000, 121.000], ["M9", 252.000, 129.000],
  ["M9", 294.000, 121.000], ["M9", 294.000, 129.000], ["M9", 302.000, 121.000], ["M9", 302.000, 129.000],
  ["M9", 344.000, 121.000], ["M9", 344.000, 129.000], ["M9", 352.000, 121.000], ["M9", 352.000, 129.000],
  ["M9", 394.000, 121.000], ["M9", 394.000, 129.000], ["M9", 402.000, 121.000], ["M9", 402.000, 129.000],
  ["M9", 444.000, 119.000], ["M9", 444.000, 123.000], ["M9", 444.000, 127.000], ["M9", 444.000, 131.000],
  ["M9", 44.000, 171.000], ["M9", 44.000, 179.000], ["M9", 52.000, 171.000], ["M9", 52.000, 179.000],
  ["M9", 94.000, 171.000], ["M9", 94.000, 179.000], ["M9", 102.000, 171.000], ["M9", 102.000, 179.000],
  ["M9", 144.000, 171.000], ["M9", 144.000, 179.000], ["M9", 152.000, 171.000], ["M9", 152.000, 179.000],
  ["M9", 194.000, 171.000], ["M9", 194.000, 179.000], ["M9", 202.000, 171.000], ["M9", 202.000, 179.000],
  ["M9", 244.000, 171.000], ["M9", 244.000, 179.000], ["M9", 252.000, 171.000], ["M9", 252.000, 179.000],
  ["M9", 294.000, 171.000], ["M9", 294.000, 179.000], ["M9", 302.000, 171.000], ["M9", 302.000, 179.000],
  ["M9", 344.000, 171.000], ["M9", 344.000, 179.000], ["M9", 352.000, 171.000], ["M9", 352.000, 179.000],
  ["M9", 394.000, 171.000], ["M9", 394.000, 179.000], ["M9", 402.000, 171.000], ["M9", 402.000, 179.000],
  ["M9", 444.000, 169.000], ["M9", 444.000, 173.000], ["M9", 444.000, 177.000], ["M9", 444.000, 181.000],
]
# --- bump feed points: end ---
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

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "txr_slice/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched by location ahead of each slice's first chain, whose scan_in pins the slice ignores while scan_en is 0"

# ============================================================================
# Mutants
# ============================================================================
# The slice is a hardened level with its own testbench, mutants and coverage,
# so the top's mutants are drawn from the top's own logic.
[[mutants.keep]]
module = "txr_slice"
reason = "a hardened level, mutated and tested by its own testbench"

# ============================================================================
# Constant outputs and unread inputs
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface description states"

[[allow]]
what   = "unread_input"
names  = ["axil_wstrb"]
reason = "every write writes the whole register, so the byte strobes are ignored"

[[allow]]
what   = "unread_input"
names  = [
  "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]",
  "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]",
  "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
  "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]",
  "axil_wdata[30]", "axil_wdata[31]",
]
reason = "no register is wider than the 10-bit queue number, so write data above bit 9 is ignored"

# ============================================================================
# Asynchronous resets
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-stage synchroniser of core_clk whose first stage has no reset and no scan mux"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "csr_rst_n"]
modes  = ["shift"]
reason = "scan_mode holds both internal resets inactive, so in shift the pins reach only the first synchroniser stages, which are on no chain"
