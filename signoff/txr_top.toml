# ============================================================================
# txr_top.toml  Sign-off configuration of the top
# ============================================================================

include = "signoff/txr_top.limits.toml"
design  = "designs/txr_top.json"

# ============================================================================
# Layout
# ============================================================================
[files]
synth = "build/flow/txr_top/results/asap7/txr_top/base/1_2_yosys.v"
def   = "build/flow/txr_top/results/asap7/txr_top/base/6_final.def"
gds   = "build/flow/txr_top/results/asap7/txr_top/base/6_final.gds"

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
  ["M9", 21.000, 21.000], ["M9", 21.000, 29.000], ["M9", 29.000, 21.000], ["M9", 29.000, 29.000],
  ["M9", 71.000, 21.000], ["M9", 71.000, 29.000], ["M9", 79.000, 21.000], ["M9", 79.000, 29.000],
  ["M9", 121.000, 21.000], ["M9", 121.000, 29.000], ["M9", 129.000, 21.000], ["M9", 129.000, 29.000],
  ["M9", 171.000, 21.000], ["M9", 171.000, 29.000], ["M9", 179.000, 21.000], ["M9", 179.000, 29.000],
  ["M9", 221.000, 21.000], ["M9", 221.000, 29.000], ["M9", 229.000, 21.000], ["M9", 229.000, 29.000],
  ["M9", 271.000, 21.000], ["M9", 271.000, 29.000], ["M9", 279.000, 21.000], ["M9", 279.000, 29.000],
  ["M9", 321.000, 21.000], ["M9", 321.000, 29.000], ["M9", 329.000, 21.000], ["M9", 329.000, 29.000],
  ["M9", 371.000, 21.000], ["M9", 371.000, 29.000], ["M9", 379.000, 21.000], ["M9", 379.000, 29.000],
  ["M9", 421.000, 21.000], ["M9", 421.000, 29.000], ["M9", 429.000, 21.000], ["M9", 429.000, 29.000],
  ["M9", 21.000, 71.000], ["M9", 21.000, 79.000], ["M9", 29.000, 71.000], ["M9", 29.000, 79.000],
  ["M9", 71.000, 71.000], ["M9", 71.000, 79.000], ["M9", 79.000, 71.000], ["M9", 79.000, 79.000],
  ["M9", 121.000, 71.000], ["M9", 121.000, 79.000], ["M9", 129.000, 71.000], ["M9", 129.000, 79.000],
  ["M9", 171.000, 71.000], ["M9", 171.000, 79.000], ["M9", 179.000, 71.000], ["M9", 179.000, 79.000],
  ["M9", 221.000, 71.000], ["M9", 221.000, 79.000], ["M9", 229.000, 71.000], ["M9", 229.000, 79.000],
  ["M9", 271.000, 71.000], ["M9", 271.000, 79.000], ["M9", 279.000, 71.000], ["M9", 279.000, 79.000],
  ["M9", 321.000, 71.000], ["M9", 321.000, 79.000], ["M9", 329.000, 71.000], ["M9", 329.000, 79.000],
  ["M9", 371.000, 71.000], ["M9", 371.000, 79.000], ["M9", 379.000, 71.000], ["M9", 379.000, 79.000],
  ["M9", 421.000, 71.000], ["M9", 421.000, 79.000], ["M9", 429.000, 71.000], ["M9", 429.000, 79.000],
  ["M9", 21.000, 121.000], ["M9", 21.000, 129.000], ["M9", 29.000, 121.000], ["M9", 29.000, 129.000],
  ["M9", 71.000, 121.000], ["M9", 71.000, 129.000], ["M9", 79.000, 121.000], ["M9", 79.000, 129.000],
  ["M9", 121.000, 121.000], ["M9", 121.000, 129.000], ["M9", 129.000, 121.000], ["M9", 129.000, 129.000],
  ["M9", 171.000, 121.000], ["M9", 171.000, 129.000], ["M9", 179.000, 121.000], ["M9", 179.000, 129.000],
  ["M9", 221.000, 121.000], ["M9", 221.000, 129.000], ["M9", 229.000, 121.000], ["M9", 229.000, 129.000],
  ["M9", 271.000, 121.000], ["M9", 271.000, 129.000], ["M9", 279.000, 121.000], ["M9", 279.000, 129.000],
  ["M9", 321.000, 121.000], ["M9", 321.000, 129.000], ["M9", 329.000, 121.000], ["M9", 329.000, 129.000],
  ["M9", 371.000, 121.000], ["M9", 371.000, 129.000], ["M9", 379.000, 121.000], ["M9", 379.000, 129.000],
  ["M9", 421.000, 121.000], ["M9", 421.000, 129.000], ["M9", 429.000, 121.000], ["M9", 429.000, 129.000],
  ["M9", 21.000, 171.000], ["M9", 21.000, 179.000], ["M9", 29.000, 171.000], ["M9", 29.000, 179.000],
  ["M9", 71.000, 171.000], ["M9", 71.000, 179.000], ["M9", 79.000, 171.000], ["M9", 79.000, 179.000],
  ["M9", 121.000, 171.000], ["M9", 121.000, 179.000], ["M9", 129.000, 171.000], ["M9", 129.000, 179.000],
  ["M9", 171.000, 171.000], ["M9", 171.000, 179.000], ["M9", 179.000, 171.000], ["M9", 179.000, 179.000],
  ["M9", 221.000, 171.000], ["M9", 221.000, 179.000], ["M9", 229.000, 171.000], ["M9", 229.000, 179.000],
  ["M9", 271.000, 171.000], ["M9", 271.000, 179.000], ["M9", 279.000, 171.000], ["M9", 279.000, 179.000],
  ["M9", 321.000, 171.000], ["M9", 321.000, 179.000], ["M9", 329.000, 171.000], ["M9", 329.000, 179.000],
  ["M9", 371.000, 171.000], ["M9", 371.000, 179.000], ["M9", 379.000, 171.000], ["M9", 379.000, 179.000],
  ["M9", 421.000, 171.000], ["M9", 421.000, 179.000], ["M9", 429.000, 171.000], ["M9", 429.000, 179.000],
]
sources.VSS = [
  ["M9", 46.000, 21.000], ["M9", 46.000, 29.000], ["M9", 54.000, 21.000], ["M9", 54.000, 29.000],
  ["M9", 96.000, 21.000], ["M9", 96.000, 29.000], ["M9", 104.000, 21.000], ["M9", 104.000, 29.000],
  ["M9", 146.000, 21.000], ["M9", 146.000, 29.000], ["M9", 154.000, 21.000], ["M9", 154.000, 29.000],
  ["M9", 196.000, 21.000], ["M9", 196.000, 29.000], ["M9", 204.000, 21.000], ["M9", 204.000, 29.000],
  ["M9", 246.000, 21.000], ["M9", 246.000, 29.000], ["M9", 254.000, 21.000], ["M9", 254.000, 29.000],
  ["M9", 296.000, 21.000], ["M9", 296.000, 29.000], ["M9", 304.000, 21.000], ["M9", 304.000, 29.000],
  ["M9", 346.000, 21.000], ["M9", 346.000, 29.000], ["M9", 354.000, 21.000], ["M9", 354.000, 29.000],
  ["M9", 396.000, 21.000], ["M9", 396.000, 29.000], ["M9", 404.000, 21.000], ["M9", 404.000, 29.000],
  ["M9", 446.000, 19.000], ["M9", 446.000, 23.000], ["M9", 446.000, 27.000], ["M9", 446.000, 31.000],
  ["M9", 46.000, 71.000], ["M9", 46.000, 79.000], ["M9", 54.000, 71.000], ["M9", 54.000, 79.000],
  ["M9", 96.000, 71.000], ["M9", 96.000, 79.000], ["M9", 104.000, 71.000], ["M9", 104.000, 79.000],
  ["M9", 146.000, 71.000], ["M9", 146.000, 79.000], ["M9", 154.000, 71.000], ["M9", 154.000, 79.000],
  ["M9", 196.000, 71.000], ["M9", 196.000, 79.000], ["M9", 204.000, 71.000], ["M9", 204.000, 79.000],
  ["M9", 246.000, 71.000], ["M9", 246.000, 79.000], ["M9", 254.000, 71.000], ["M9", 254.000, 79.000],
  ["M9", 296.000, 71.000], ["M9", 296.000, 79.000], ["M9", 304.000, 71.000], ["M9", 304.000, 79.000],
  ["M9", 346.000, 71.000], ["M9", 346.000, 79.000], ["M9", 354.000, 71.000], ["M9", 354.000, 79.000],
  ["M9", 396.000, 71.000], ["M9", 396.000, 79.000], ["M9", 404.000, 71.000], ["M9", 404.000, 79.000],
  ["M9", 446.000, 69.000], ["M9", 446.000, 73.000], ["M9", 446.000, 77.000], ["M9", 446.000, 81.000],
  ["M9", 46.000, 121.000], ["M9", 46.000, 129.000], ["M9", 54.000, 121.000], ["M9", 54.000, 129.000],
  ["M9", 96.000, 121.000], ["M9", 96.000, 129.000], ["M9", 104.000, 121.000], ["M9", 104.000, 129.000],
  ["M9", 146.000, 121.000], ["M9", 146.000, 129.000], ["M9", 154.000, 121.000], ["M9", 154.000, 129.000],
  ["M9", 196.000, 121.000], ["M9", 196.000, 129.000], ["M9", 204.000, 121.000], ["M9", 204.000, 129.000],
  ["M9", 246.000, 121.000], ["M9", 246.000, 129.000], ["M9", 254.000, 121.000], ["M9", 254.000, 129.000],
  ["M9", 296.000, 121.000], ["M9", 296.000, 129.000], ["M9", 304.000, 121.000], ["M9", 304.000, 129.000],
  ["M9", 346.000, 121.000], ["M9", 346.000, 129.000], ["M9", 354.000, 121.000], ["M9", 354.000, 129.000],
  ["M9", 396.000, 121.000], ["M9", 396.000, 129.000], ["M9", 404.000, 121.000], ["M9", 404.000, 129.000],
  ["M9", 446.000, 119.000], ["M9", 446.000, 123.000], ["M9", 446.000, 127.000], ["M9", 446.000, 131.000],
  ["M9", 46.000, 171.000], ["M9", 46.000, 179.000], ["M9", 54.000, 171.000], ["M9", 54.000, 179.000],
  ["M9", 96.000, 171.000], ["M9", 96.000, 179.000], ["M9", 104.000, 171.000], ["M9", 104.000, 179.000],
  ["M9", 146.000, 171.000], ["M9", 146.000, 179.000], ["M9", 154.000, 171.000], ["M9", 154.000, 179.000],
  ["M9", 196.000, 171.000], ["M9", 196.000, 179.000], ["M9", 204.000, 171.000], ["M9", 204.000, 179.000],
  ["M9", 246.000, 171.000], ["M9", 246.000, 179.000], ["M9", 254.000, 171.000], ["M9", 254.000, 179.000],
  ["M9", 296.000, 171.000], ["M9", 296.000, 179.000], ["M9", 304.000, 171.000], ["M9", 304.000, 179.000],
  ["M9", 346.000, 171.000], ["M9", 346.000, 179.000], ["M9", 354.000, 171.000], ["M9", 354.000, 179.000],
  ["M9", 396.000, 171.000], ["M9", 396.000, 179.000], ["M9", 404.000, 171.000], ["M9", 404.000, 179.000],
  ["M9", 446.000, 169.000], ["M9", 446.000, 173.000], ["M9", 446.000, 177.000], ["M9", 446.000, 181.000],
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

# ============================================================================
# Slices
# ============================================================================
[[macro]]
name  = "txr_slice"
lef   = "build/flow/txr_slice/views/txr_slice.lef"
gds   = "build/flow/txr_slice/results/asap7/txr_slice/base/6_final.gds"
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
