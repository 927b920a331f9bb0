# ============================================================================
# config.mk  Layout settings of the top txr_top
# ============================================================================

FLOW_PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS   = $(FLOW_BUILD)/txr_slice/views

export PLATFORM        = asap7
export DESIGN_NAME     = txr_top
export DESIGN_NICKNAME = txr_top

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/txr_top/synth/txr_top.v
export SDC_FILE            = $(FLOW_PROJECT)/constraints/txr_top.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The slices are placed as blocks, by the views written from the placed
# slice.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/txr_slice.lef
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/txr_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/txr_slice_fast.lib
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/txr_slice_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# The platform sets its own list after this file, so override is needed.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 8328 sites by 760 rows. The core lies 20 sites and 4 rows inside the die.
export DIE_AREA            = 0 0 449.712 205.200
export CORE_AREA           = 1.080 1.080 448.632 204.120
export MACRO_PLACEMENT_TCL = $(FLOW_PROJECT)/flow/top_macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(FLOW_PROJECT)/flow/tapcell.tcl
export PDN_TCL             = $(FLOW_PROJECT)/flow/top_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5 M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL            = $(FLOW_PROJECT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_PROJECT)/flow/top_scan_stitch.tcl
export SCAN_CHAIN_COUNT              = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL   = $(FLOW_PROJECT)/flow/top_pins.tcl
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_PROJECT)/flow/report_placement.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Islands by unit, as unit:islands:clock:instances (Specification, section
# 14). The merger's islands stand by its credit counters and arbiters, not
# by the refetch output registers at the south edge. The CSR block is two
# units: the AXI4-Lite slave's address and handshake registers at the north
# edge, and the read data and command registers in the spine. Their
# islands' flops are clocked by csr_clk, behind its gate.
export POST_GLOBAL_PLACE_TCL = $(FLOW_PROJECT)/flow/spare_islands.tcl
export CSR_CLOCK_GATE        = u_csr_clock_gate.u_icg
export SPARE_ISLANDS         = merger:3:core_clk:u_merger.g_channel*credit*,u_merger.g_channel*last_q*,u_merger.g_channel*valid_q* \
                               axil:8:csr_clk:u_csr.write_*,u_csr.read_address*,u_csr.*valid_q*,u_csr.*ready_q* \
                               csr:3:csr_clk:u_csr.rdata_q*,u_csr.status_clear_q*,u_csr.inspect_queue_q*,u_csr.release_*,u_csr.clear_request_q* \
                               status:1:core_clk:u_counters.* \
                               miss:1:core_clk:u_miss_port.*,u_spine.a_log* \
                               cpl:1:core_clk:u_spine.cpl_tag_q*,u_spine.south_cpl*,u_spine.a_fill* \
                               inv:1:core_clk:u_spine.inv_*,u_spine.south_inv*,u_spine.a_inv*,u_spine.pop_inv*

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The 1.1 GHz grade estimates wires from the extraction rules, which read
# the clock nets under their spacing rules as extraction does. The layouts
# of release 1.2 were made with the platform's layer values and keep them.
ifeq ($(SPEED_GRADE),g11)
export LAYER_PARASITICS_FILE = $(FLOW_PROJECT)/flow/estimate_rules.tcl
endif
