# ============================================================================
# config.mk  Layout settings of the slice txr_slice
# ============================================================================

FLOW_PROJECT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = txr_slice
export DESIGN_NICKNAME = txr_slice

# ----------------------------------------------------------------------------
# Netlist and constraints
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/txr_slice/synth/txr_slice.v
export SDC_FILE            = $(FLOW_PROJECT)/constraints/txr_slice.func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# The typical corner serves the slice's typical timing view alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so override is needed.
# Flops without a scan twin stay barred after synthesis, and scan flops and
# clock gates are only placed by the scan swap and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A core of 1842 sites by 309 rows, 20 sites and 4 rows inside the die.
# The rows stop 2.1 um below the banks, so that the last rail under them
# lies under the core straps, which end 2 um short of the bank grid.
export DIE_AREA            = 0 0 101.628 85.590
export CORE_AREA           = 1.080 1.080 100.548 84.510
export MACRO_PLACEMENT_TCL = $(FLOW_PROJECT)/flow/slice_bank_row.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2.1
export TAPCELL_TCL         = $(FLOW_PROJECT)/flow/tapcell.tcl
export PDN_TCL             = $(FLOW_PROJECT)/flow/slice_grid.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL            = $(FLOW_PROJECT)/flow/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_PROJECT)/flow/scan_stitch.tcl
export SCAN_CHAIN_COUNT              = 4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_PROJECT)/flow/slice_pick_region.tcl
export PICK_CLUSTER_PATTERN         = u_pick.*
export PICK_REGION_DENSITY          = 0.60
export PRE_IO_PLACEMENT_TCL         = $(FLOW_PROJECT)/flow/slice_pins.tcl
export SLICE_PIN_EDGE               = bottom
export PLACE_DENSITY                = 0.62
export GPL_TIMING_DRIVEN            = 1
export GPL_ROUTABILITY_DRIVEN       = 1
export POST_DETAIL_PLACE_TCL        = $(FLOW_PROJECT)/flow/report_placement.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Islands by unit, as unit:islands:clock:instances (Specification, section 14)
export POST_GLOBAL_PLACE_TCL = $(FLOW_PROJECT)/flow/spare_islands.tcl
export SPARE_CLOCK_PORT      = clk
export SPARE_ISLANDS         = pick:5:core_clk:u_pick.* \
                               table:6:core_clk:u_queue_table.* \
                               read:4:core_clk:u_read_pipe.* \
                               fifo:3:core_clk:u_out_fifo.*

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The 1.1 GHz grade estimates wires from the extraction rules, which read
# the clock nets under their spacing rules as extraction does. The layouts
# of release 1.2 were made with the platform's layer values and keep them.
ifeq ($(SPEED_GRADE),g11)
export LAYER_PARASITICS_FILE = $(FLOW_PROJECT)/flow/estimate_rules.tcl
endif
