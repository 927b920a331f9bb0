# ============================================================================
# flow.mk  Synthesis and placement targets of both levels
# ============================================================================

FLOW_BUILD  := $(CURDIR)/build/flow
RTL_SOURCES  = $(sort $(wildcard rtl/*.sv))

SLICE_SYNTH   := $(FLOW_BUILD)/txr_slice/synth
SLICE_RESULTS := $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/base
SLICE_VIEWS   := $(FLOW_BUILD)/txr_slice/views
SLICE_LAYOUT  := flow/txr_slice/config.mk flow/scan_swap.tcl flow/scan_stitch.tcl \
                 flow/slice_macros.tcl flow/slice_pdn.tcl flow/slice_pins.tcl \
                 flow/slice_pick_region.tcl flow/tapcell.tcl flow/report_placement.tcl

TOP_SYNTH   := $(FLOW_BUILD)/txr_top/synth
TOP_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/base
TOP_LAYOUT  := flow/txr_top/config.mk flow/scan_swap.tcl flow/top_scan_stitch.tcl \
               flow/top_macros.tcl flow/top_pdn.tcl flow/top_pins.tcl flow/tapcell.tcl \
               flow/report_placement.tcl

# Other targets read these build folders while a run may rebuild them, so
# every run of a level holds that level's lock, and make looks at its files
# again once it has the lock.
locked = mkdir -p $(FLOW_BUILD) && flock $(FLOW_BUILD)/$(1).lock $(MAKE) --no-print-directory $(2)

.PHONY: synth-slice place-slice slice-views synth-top place-top \
        check-flow-slice check-flow-top check-flow-fail \
        check-floorplan check-floorplan-fail ci-flow

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
synth-slice:
	$(call locked,txr_slice,$(SLICE_SYNTH)/txr_slice.v)

$(SLICE_SYNTH)/txr_slice.v: $(RTL_SOURCES) constraints/txr_slice.func.sdc tools/synth.tcl
	@test -n "$(RTL_SOURCES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(SLICE_SYNTH)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $(SLICE_SYNTH)/sources.txt
	$(call synthesize,txr_slice,$(SLICE_SYNTH),constraints/txr_slice.func.sdc,$(SLICE_SYNTH)/sources.txt,,,keep_paths)

# Each placement starts from an empty results folder, because the flow does
# not follow a new netlist past its skipped synthesis step.
place-slice:
	$(call locked,txr_slice,$(SLICE_RESULTS)/3_place.odb)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_SYNTH)/txr_slice.v constraints/txr_slice.func.sdc $(SLICE_LAYOUT)
	rm -rf $(FLOW_BUILD)/txr_slice/results $(FLOW_BUILD)/txr_slice/logs \
	       $(FLOW_BUILD)/txr_slice/reports $(FLOW_BUILD)/txr_slice/objects
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/txr_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/txr_slice.func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout,txr_slice,place)

# Views of the placed slice for the top: LEF, and Liberty at the fast,
# typical and slow corners, each in a session of its own.
slice-views:
	$(call locked,txr_slice,$(SLICE_VIEWS)/txr_slice.lef)

$(SLICE_VIEWS)/txr_slice.lef: $(SLICE_RESULTS)/3_place.odb constraints/txr_slice.func.sdc flow/write_abstract.tcl
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' constraints/txr_slice.func.sdc > $(SLICE_VIEWS)/txr_slice.views.sdc
	for corner in fast typical slow; do \
	  $(call layout_script,txr_slice,flow/write_abstract.tcl,CORNERS=$$corner ABSTRACT_DATABASE=3_place.odb \
	    ABSTRACT_SDC=$(SLICE_VIEWS)/txr_slice.views.sdc ABSTRACT_DIR=$(SLICE_VIEWS) \
	    RUN_LOG_NAME_STEM=write_abstract_$$corner) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The slice is a black box in synthesis of the top. Once the slice has been
# placed, its slow timing view stands for it.
SLICE_VIEW_SLOW := $(SLICE_VIEWS)/txr_slice_slow.lib

synth-top:
	$(call locked,txr_top,$(TOP_SYNTH)/txr_top.v)

$(TOP_SYNTH)/txr_top.v: $(RTL_SOURCES) constraints/txr_top.func.sdc tools/synth.tcl $(wildcard $(SLICE_VIEW_SLOW))
	@test -n "$(RTL_SOURCES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $(TOP_SYNTH)/sources.txt
	$(call synthesize,txr_top,$(TOP_SYNTH),constraints/txr_top.func.sdc,$(TOP_SYNTH)/sources.txt,txr_slice,$(SLICE_VIEW_SLOW))

place-top: slice-views
	$(call locked,txr_top,$(TOP_RESULTS)/3_place.odb)

$(TOP_RESULTS)/3_place.odb: $(TOP_SYNTH)/txr_top.v constraints/txr_top.func.sdc $(TOP_LAYOUT) \
                            $(SLICE_VIEWS)/txr_slice.lef
	rm -rf $(FLOW_BUILD)/txr_top/results $(FLOW_BUILD)/txr_top/logs \
	       $(FLOW_BUILD)/txr_top/reports $(FLOW_BUILD)/txr_top/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/txr_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/txr_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,txr_top,place)

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------
# Constraints that match nothing, unconstrained endpoints, illegal macros and
# open supply pins, once for each mode.
check-flow-slice: place-slice
	$(call layout_script,txr_slice,flow/check_placed.tcl,CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_slice.func.sdc)
	$(call layout_script,txr_slice,flow/check_placed.tcl,CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_slice.shift.sdc)

check-flow-top: place-top
	$(call layout_script,txr_top,flow/check_placed.tcl,CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_top.func.sdc)
	$(call layout_script,txr_top,flow/check_placed.tcl,CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_top.shift.sdc)

# The case names a port that the slice lacks and leaves the outputs without
# a delay, so the check must fail on it.
check-flow-fail: place-slice
	if $(call layout_script,txr_slice,flow/check_placed.tcl,CHECK_DATABASE=3_place.odb \
	     CHECK_SDC=$(CURDIR)/tests/cases/txr_slice.unmatched.sdc RUN_LOG_NAME_STEM=check_placed_fail); then \
	  echo "check-flow-fail: the check passed constraints with a dead name and a gap"; exit 1; \
	else echo "check-flow-fail: the check failed as it must"; fi

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
check-floorplan: place-slice
	$(call layout_script,txr_slice,scripts/check_floorplan.tcl,CHECK_DATABASE=3_place.odb)
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(call layout_script,txr_top,scripts/check_floorplan.tcl,CHECK_DATABASE=3_place.odb); \
	else echo "check_floorplan: txr_top is not placed, so it is not checked"; fi

# The case moves the slice's pins to the north edge in its settings, so the
# check must fail on the placed slice.
check-floorplan-fail: place-slice
	if $(call layout_script,txr_slice,scripts/check_floorplan.tcl,CHECK_DATABASE=3_place.odb \
	     DESIGN_CONFIG=$(CURDIR)/tests/cases/txr_slice_pin_side.mk RUN_LOG_NAME_STEM=check_floorplan_fail); then \
	  echo "check-floorplan-fail: the check passed a slice with its pins on the wrong edge"; exit 1; \
	else echo "check-floorplan-fail: the check failed as it must"; fi

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis and placement of the slice, the main partition, with its checks.
ci-flow: place-slice
	$(MAKE) --no-print-directory check-flow-slice check-floorplan check-flow-fail check-floorplan-fail
