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
  ["M9", 18.000, 21.000], ["M9", 18.000, 29.000], ["M9", 32.000, 21.000], ["M9", 32.000, 29.000],
  ["M9", 68.000, 21.000], ["M9", 68.000, 29.000], ["M9", 82.000, 21.000], ["M9", 82.000, 29.000],
  ["M9", 118.000, 21.000], ["M9", 118.000, 29.000], ["M9", 132.000, 21.000], ["M9", 132.000, 29.000],
  ["M9", 168.000, 21.000], ["M9", 168.000, 29.000], ["M9", 182.000, 21.000], ["M9", 182.000, 29.000],
  ["M9", 218.000, 21.000], ["M9", 218.000, 29.000], ["M9", 232.000, 21.000], ["M9", 232.000, 29.000],
  ["M9", 268.000, 21.000], ["M9", 268.000, 29.000], ["M9", 282.000, 21.000], ["M9", 282.000, 29.000],
  ["M9", 318.000, 21.000], ["M9", 318.000, 29.000], ["M9", 332.000, 21.000], ["M9", 332.000, 29.000],
  ["M9", 368.000, 21.000], ["M9", 368.000, 29.000], ["M9", 382.000, 21.000], ["M9", 382.000, 29.000],
  ["M9", 418.000, 21.000], ["M9", 418.000, 29.000], ["M9", 432.000, 21.000], ["M9", 432.000, 29.000],
  ["M9", 18.000, 71.000], ["M9", 18.000, 79.000], ["M9", 32.000, 71.000], ["M9", 32.000, 79.000],
  ["M9", 68.000, 71.000], ["M9", 68.000, 79.000], ["M9", 82.000, 71.000], ["M9", 82.000, 79.000],
  ["M9", 118.000, 71.000], ["M9", 118.000, 79.000], ["M9", 132.000, 71.000], ["M9", 132.000, 79.000],
  ["M9", 168.000, 71.000], ["M9", 168.000, 79.000], ["M9", 182.000, 71.000], ["M9", 182.000, 79.000],
  ["M9", 218.000, 71.000], ["M9", 218.000, 79.000], ["M9", 232.000, 71.000], ["M9", 232.000, 79.000],
  ["M9", 268.000, 71.000], ["M9", 268.000, 79.000], ["M9", 282.000, 71.000], ["M9", 282.000, 79.000],
  ["M9", 318.000, 71.000], ["M9", 318.000, 79.000], ["M9", 332.000, 71.000], ["M9", 332.000, 79.000],
  ["M9", 368.000, 71.000], ["M9", 368.000, 79.000], ["M9", 382.000, 71.000], ["M9", 382.000, 79.000],
  ["M9", 418.000, 71.000], ["M9", 418.000, 79.000], ["M9", 432.000, 71.000], ["M9", 432.000, 79.000],
  ["M9", 18.000, 121.000], ["M9", 18.000, 129.000], ["M9", 32.000, 121.000], ["M9", 32.000, 129.000],
  ["M9", 68.000, 121.000], ["M9", 68.000, 129.000], ["M9", 82.000, 121.000], ["M9", 82.000, 129.000],
  ["M9", 118.000, 121.000], ["M9", 118.000, 129.000], ["M9", 132.000, 121.000], ["M9", 132.000, 129.000],
  ["M9", 168.000, 121.000], ["M9", 168.000, 129.000], ["M9", 182.000, 121.000], ["M9", 182.000, 129.000],
  ["M9", 218.000, 121.000], ["M9", 218.000, 129.000], ["M9", 232.000, 121.000], ["M9", 232.000, 129.000],
  ["M9", 268.000, 121.000], ["M9", 268.000, 129.000], ["M9", 282.000, 121.000], ["M9", 282.000, 129.000],
  ["M9", 318.000, 121.000], ["M9", 318.000, 129.000], ["M9", 332.000, 121.000], ["M9", 332.000, 129.000],
  ["M9", 368.000, 121.000], ["M9", 368.000, 129.000], ["M9", 382.000, 121.000], ["M9", 382.000, 129.000],
  ["M9", 418.000, 121.000], ["M9", 418.000, 129.000], ["M9", 432.000, 121.000], ["M9", 432.000, 129.000],
  ["M9", 18.000, 171.000], ["M9", 18.000, 179.000], ["M9", 32.000, 171.000], ["M9", 32.000, 179.000],
  ["M9", 68.000, 171.000], ["M9", 68.000, 179.000], ["M9", 82.000, 171.000], ["M9", 82.000, 179.000],
  ["M9", 118.000, 171.000], ["M9", 118.000, 179.000], ["M9", 132.000, 171.000], ["M9", 132.000, 179.000],
  ["M9", 168.000, 171.000], ["M9", 168.000, 179.000], ["M9", 182.000, 171.000], ["M9", 182.000, 179.000],
  ["M9", 218.000, 171.000], ["M9", 218.000, 179.000], ["M9", 232.000, 171.000], ["M9", 232.000, 179.000],
  ["M9", 268.000, 171.000], ["M9", 268.000, 179.000], ["M9", 282.000, 171.000], ["M9", 282.000, 179.000],
  ["M9", 318.000, 171.000], ["M9", 318.000, 179.000], ["M9", 332.000, 171.000], ["M9", 332.000, 179.000],
  ["M9", 368.000, 171.000], ["M9", 368.000, 179.000], ["M9", 382.000, 171.000], ["M9", 382.000, 179.000],
  ["M9", 418.000, 171.000], ["M9", 418.000, 179.000], ["M9", 432.000, 171.000], ["M9", 432.000, 179.000],
]
sources.VSS = [
  ["M9", 43.000, 21.000], ["M9", 43.000, 29.000], ["M9", 57.000, 21.000], ["M9", 57.000, 29.000],
  ["M9", 93.000, 21.000], ["M9", 93.000, 29.000], ["M9", 107.000, 21.000], ["M9", 107.000, 29.000],
  ["M9", 143.000, 21.000], ["M9", 143.000, 29.000], ["M9", 157.000, 21.000], ["M9", 157.000, 29.000],
  ["M9", 193.000, 21.000], ["M9", 193.000, 29.000], ["M9", 207.000, 21.000], ["M9", 207.000, 29.000],
  ["M9", 243.000, 21.000], ["M9", 243.000, 29.000], ["M9", 257.000, 21.000], ["M9", 257.000, 29.000],
  ["M9", 293.000, 21.000], ["M9", 293.000, 29.000], ["M9", 307.000, 21.000], ["M9", 307.000, 29.000],
  ["M9", 343.000, 21.000], ["M9", 343.000, 29.000], ["M9", 357.000, 21.000], ["M9", 357.000, 29.000],
  ["M9", 393.000, 21.000], ["M9", 393.000, 29.000], ["M9", 407.000, 21.000], ["M9", 407.000, 29.000],
  ["M9", 443.000, 21.000], ["M9", 443.000, 29.000], ["M9", 447.667, 21.000], ["M9", 447.667, 29.000],
  ["M9", 43.000, 71.000], ["M9", 43.000, 79.000], ["M9", 57.000, 71.000], ["M9", 57.000, 79.000],
  ["M9", 93.000, 71.000], ["M9", 93.000, 79.000], ["M9", 107.000, 71.000], ["M9", 107.000, 79.000],
  ["M9", 143.000, 71.000], ["M9", 143.000, 79.000], ["M9", 157.000, 71.000], ["M9", 157.000, 79.000],
  ["M9", 193.000, 71.000], ["M9", 193.000, 79.000], ["M9", 207.000, 71.000], ["M9", 207.000, 79.000],
  ["M9", 243.000, 71.000], ["M9", 243.000, 79.000], ["M9", 257.000, 71.000], ["M9", 257.000, 79.000],
  ["M9", 293.000, 71.000], ["M9", 293.000, 79.000], ["M9", 307.000, 71.000], ["M9", 307.000, 79.000],
  ["M9", 343.000, 71.000], ["M9", 343.000, 79.000], ["M9", 357.000, 71.000], ["M9", 357.000, 79.000],
  ["M9", 393.000, 71.000], ["M9", 393.000, 79.000], ["M9", 407.000, 71.000], ["M9", 407.000, 79.000],
  ["M9", 443.000, 71.000], ["M9", 443.000, 79.000], ["M9", 447.667, 71.000], ["M9", 447.667, 79.000],
  ["M9", 43.000, 121.000], ["M9", 43.000, 129.000], ["M9", 57.000, 121.000], ["M9", 57.000, 129.000],
  ["M9", 93.000, 121.000], ["M9", 93.000, 129.000], ["M9", 107.000, 121.000], ["M9", 107.000, 129.000],
  ["M9", 143.000, 121.000], ["M9", 143.000, 129.000], ["M9", 157.000, 121.000], ["M9", 157.000, 129.000],
  ["M9", 193.000, 121.000], ["M9", 193.000, 129.000], ["M9", 207.000, 121.000], ["M9", 207.000, 129.000],
  ["M9", 243.000, 121.000], ["M9", 243.000, 129.000], ["M9", 257.000, 121.000], ["M9", 257.000, 129.000],
  ["M9", 293.000, 121.000], ["M9", 293.000, 129.000], ["M9", 307.000, 121.000], ["M9", 307.000, 129.000],
  ["M9", 343.000, 121.000], ["M9", 343.000, 129.000], ["M9", 357.000, 121.000], ["M9", 357.000, 129.000],
  ["M9", 393.000, 121.000], ["M9", 393.000, 129.000], ["M9", 407.000, 121.000], ["M9", 407.000, 129.000],
  ["M9", 443.000, 121.000], ["M9", 443.000, 129.000], ["M9", 447.667, 121.000], ["M9", 447.667, 129.000],
  ["M9", 43.000, 171.000], ["M9", 43.000, 179.000], ["M9", 57.000, 171.000], ["M9", 57.000, 179.000],
  ["M9", 93.000, 171.000], ["M9", 93.000, 179.000], ["M9", 107.000, 171.000], ["M9", 107.000, 179.000],
  ["M9", 143.000, 171.000], ["M9", 143.000, 179.000], ["M9", 157.000, 171.000], ["M9", 157.000, 179.000],
  ["M9", 193.000, 171.000], ["M9", 193.000, 179.000], ["M9", 207.000, 171.000], ["M9", 207.000, 179.000],
  ["M9", 243.000, 171.000], ["M9", 243.000, 179.000], ["M9", 257.000, 171.000], ["M9", 257.000, 179.000],
  ["M9", 293.000, 171.000], ["M9", 293.000, 179.000], ["M9", 307.000, 171.000], ["M9", 307.000, 179.000],
  ["M9", 343.000, 171.000], ["M9", 343.000, 179.000], ["M9", 357.000, 171.000], ["M9", 357.000, 179.000],
  ["M9", 393.000, 171.000], ["M9", 393.000, 179.000], ["M9", 407.000, 171.000], ["M9", 407.000, 179.000],
  ["M9", 443.000, 171.000], ["M9", 443.000, 179.000], ["M9", 447.667, 171.000], ["M9", 447.667, 179.000],
]
# --- bump feed points: end ---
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
