# ============================================================================
# flow.mk  Synthesis and placement targets of both levels
# ============================================================================

FLOW_BUILD  := $(CURDIR)/build/flow
RTL_SOURCES  = $(sort $(wildcard rtl/*.sv))

SLICE_SYNTH   := $(FLOW_BUILD)/txr_slice/synth
SLICE_RESULTS := $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/base
SLICE_REPORTS := $(FLOW_BUILD)/txr_slice/reports/asap7/txr_slice/base
SLICE_VIEWS   := $(FLOW_BUILD)/txr_slice/views
SLICE_LAYOUT  := flow/txr_slice/config.mk flow/scan_swap.tcl flow/scan_stitch.tcl \
                 flow/slice_macros.tcl flow/slice_bank_row.tcl flow/slice_pdn.tcl \
                 flow/slice_grid.tcl flow/slice_pins.tcl flow/slice_pick_region.tcl \
                 flow/tapcell.tcl flow/report_placement.tcl
SLICE_BACKEND := flow/txr_slice/backend.mk flow/slice_cts_pre.tcl flow/slice_cts_post.tcl

TOP_SYNTH   := $(FLOW_BUILD)/txr_top/synth
TOP_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/base
TOP_LAYOUT  := flow/txr_top/config.mk flow/scan_swap.tcl flow/top_scan_stitch.tcl \
               flow/top_macros.tcl flow/top_pdn.tcl flow/top_pins.tcl flow/tapcell.tcl \
               flow/report_placement.tcl
TOP_BACKEND := flow/txr_top/backend.mk flow/top_clock_tree.tcl flow/top_post_cts.tcl

# Other targets read these build folders while a run may rebuild them, so
# every run of a level holds that level's lock, and make looks at its files
# again once it has the lock.
locked = mkdir -p $(FLOW_BUILD) && flock $(FLOW_BUILD)/$(1).lock $(MAKE) --no-print-directory $(2)

.PHONY: synth-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice slice-views \
        signoff-slice synth-top place-top cts-top grt-top route-top gds-top signoff-top picture-top \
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

# The stages after placement read backend.mk, which includes config.mk. To
# restart at a later stage without placing again, hold the earlier database
# with make -o and its full path.
slice_backend = $(call layout,txr_slice,$(1),DESIGN_CONFIG=$(CURDIR)/flow/txr_slice/backend.mk $(2))

cts-slice:
	$(call locked,txr_slice,$(SLICE_RESULTS)/4_cts.odb)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb constraints/txr_slice.func.sdc $(SLICE_BACKEND)
	$(call slice_backend,do-cts)

# Global routing is kept as a stage of its own, since congestion and timing
# are judged there before detailed routing.
grt-slice:
	$(call locked,txr_slice,$(SLICE_RESULTS)/5_1_grt.odb)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(call slice_backend,do-5_1_grt)

route-slice:
	$(call locked,txr_slice,$(SLICE_RESULTS)/5_route.odb)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(call slice_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the database, DEF, netlist, parasitics and GDS. Both
# modes are then timed on the extracted parasitics.
gds-slice:
	$(call locked,txr_slice,$(SLICE_RESULTS)/6_final.gds $(SLICE_REPORTS)/6_timing_func.rpt)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(call slice_backend,do-finish)
	$(call slice_backend,do-gds)

$(SLICE_REPORTS)/6_timing_func.rpt: $(SLICE_RESULTS)/6_final.gds constraints/txr_slice.func.sdc \
                                    constraints/txr_slice.shift.sdc flow/slice_timing.tcl
	for mode in func shift; do \
	  $(call layout_script,txr_slice,flow/slice_timing.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_slice/backend.mk \
	    TIMING_DATABASE=6_final.odb TIMING_SPEF=6_final.spef \
	    TIMING_SDC=$(CURDIR)/constraints/txr_slice.$$mode.sdc RUN_LOG_NAME_STEM=6_timing_$$mode) || exit 1; \
	done

# Views of the routed slice for the top: LEF, and Liberty at the fast,
# typical and slow corners, each in a session of its own. The top depends on
# slice-views.
views-slice slice-views:
	$(call locked,txr_slice,$(SLICE_VIEWS)/txr_slice.lef)

$(SLICE_VIEWS)/txr_slice.lef: $(SLICE_RESULTS)/6_final.gds constraints/txr_slice.func.sdc flow/level_views.tcl
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' constraints/txr_slice.func.sdc > $(SLICE_VIEWS)/txr_slice.views.sdc
	for corner in fast typical slow; do \
	  $(call layout_script,txr_slice,flow/level_views.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_slice/backend.mk \
	    CORNERS=$$corner VIEWS_DATABASE=6_final.odb VIEWS_SPEF=6_final.spef \
	    VIEWS_SDC=$(SLICE_VIEWS)/txr_slice.views.sdc VIEWS_DIR=$(SLICE_VIEWS) \
	    RUN_LOG_NAME_STEM=slice_views_$$corner) || exit 1; \
	done

# Whole sign-off of the routed slice, with its figures added to
# runs/signoff.csv. A run takes 20 minutes or more and up to 36 GB, so only
# one runs on a machine at a time.
SIGNOFF_CORES ?= 8

signoff-slice: views-slice
	signoff run signoff/txr_slice.toml -j $(SIGNOFF_CORES) --record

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

# The stages after placement read backend.mk, which includes config.mk. The
# placed top depends on the slice's views, and they on the slice's own run,
# so to go on from a placement without following that chain, hold the
# placed database with make -o and its full path.
top_backend = $(call layout,txr_top,$(1),DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk $(2))

cts-top:
	$(call locked,txr_top,$(TOP_RESULTS)/4_cts.odb)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb constraints/txr_top.func.sdc $(TOP_BACKEND)
	$(call top_backend,do-cts)

# Global routing is a stage of its own, where congestion and timing are
# judged before detailed routing.
grt-top:
	$(call locked,txr_top,$(TOP_RESULTS)/5_1_grt.odb)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(call top_backend,do-5_1_grt)

route-top:
	$(call locked,txr_top,$(TOP_RESULTS)/5_route.odb)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the database, the DEF for sign-off, the netlist
# and the parasitics, then the GDS with the slice's merged in once it
# exists. A new slice GDS comes with new views, which place the top again.
gds-top:
	$(call locked,txr_top,$(TOP_RESULTS)/6_final.gds)

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb flow/top_layer_rc.tcl
	$(call top_backend,do-finish)
	$(call top_backend,do-gds)

# Whole sign-off of the routed top, one whole run on a machine at a time.
# The bump feed points are written from the final DEF first.
signoff-top: gds-top
	python3 scripts/bump_sources.py $(TOP_RESULTS)/6_final.def --toml signoff/txr_top.common.toml --bumps 36
	signoff run signoff/txr_top.toml -j $(SIGNOFF_CORES)

# Picture of the routed top, drawn by OpenROAD from the final DEF
picture-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(FLOW_BUILD)/txr_top/picture doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_SLICE_LEF=$(SLICE_VIEWS)/txr_slice.lef PICTURE_FILE=$(FLOW_BUILD)/txr_top/picture/txr_top.png \
	  openroad -exit flow/top_picture.tcl > $(FLOW_BUILD)/txr_top/picture/picture.log 2>&1
	cp $(FLOW_BUILD)/txr_top/picture/txr_top.png doc/images/txr_top.png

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
