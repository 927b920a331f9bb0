# ============================================================================
# flow.mk  Synthesis and placement targets of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Speed grade and revision
# ----------------------------------------------------------------------------
# GRADE=g11 builds the 1.1 GHz grade with the same rules in build/g11: its
# constraints take the period from CORE_PERIOD_PS, its layout settings read
# SPEED_GRADE, and its sign-off configurations carry the suffix _g11.
# REVISION=b builds revision b at 1.0 GHz in build/b from its patched
# sources: its layout settings read LAYOUT_REVISION, and its sign-off
# configurations carry the suffix -b. The base build stays in build/flow.
GRADE    ?=
REVISION ?=
ifneq ($(GRADE),)
ifneq ($(REVISION),)
$(error GRADE and REVISION are not built together)
endif
endif

ifeq ($(GRADE)$(REVISION),)
GRADE_BUILD  := $(CURDIR)/build
GRADE_SUFFIX :=
export CORE_PERIOD_PS := 1000
export SPEED_GRADE    := base
else ifeq ($(GRADE),g11)
GRADE_BUILD  := $(CURDIR)/build/g11
GRADE_SUFFIX := _g11
export CORE_PERIOD_PS := 909
export SPEED_GRADE    := g11
else ifeq ($(REVISION),b)
GRADE_BUILD  := $(CURDIR)/build/b
GRADE_SUFFIX := -b
export CORE_PERIOD_PS  := 1000
export SPEED_GRADE     := base
export LAYOUT_REVISION := b
else
$(error GRADE is g11 or empty and REVISION is b or empty, not '$(GRADE)' and '$(REVISION)')
endif

FLOW_BUILD  := $(GRADE_BUILD)/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps

# A revision's settings include the base settings and add its own, in
# files of their own, so that the released settings stay as they are.
REVISION_SUFFIX      := $(if $(REVISION),-$(REVISION))
SLICE_CONFIG         := $(CURDIR)/flow/txr_slice/config$(REVISION_SUFFIX).mk
SLICE_BACKEND_CONFIG := $(CURDIR)/flow/txr_slice/backend$(REVISION_SUFFIX).mk
TOP_CONFIG           := $(CURDIR)/flow/txr_top/config$(REVISION_SUFFIX).mk
TOP_BACKEND_CONFIG   := $(CURDIR)/flow/txr_top/backend$(REVISION_SUFFIX).mk
RTL_SOURCES  = $(sort $(wildcard $(if $(REVISION),build/$(REVISION)/rtl,rtl)/*.sv))

# Files that only a revision's layout reads
ifeq ($(REVISION),b)
B_SCAN_SCRIPTS         := flow/scan_restitch.tcl flow/scan_link_hold.tcl
REVISION_SLICE_LAYOUT  := flow/txr_slice/config-b.mk
REVISION_SLICE_BACKEND := flow/txr_slice/config-b.mk flow/txr_slice/backend-b.mk flow/slice_cts_pre_b.tcl \
                          flow/slice_cts_post_b.tcl flow/slice_grt_post_b.tcl $(B_SCAN_SCRIPTS)
REVISION_TOP_LAYOUT    := flow/txr_top/config-b.mk
REVISION_TOP_BACKEND   := flow/txr_top/config-b.mk flow/txr_top/backend-b.mk flow/top_post_cts_b.tcl \
                          $(B_SCAN_SCRIPTS)
endif

SLICE_SYNTH   := $(FLOW_BUILD)/txr_slice/synth
SLICE_RESULTS := $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/base
SLICE_REPORTS := $(FLOW_BUILD)/txr_slice/reports/asap7/txr_slice/base
SLICE_VIEWS   := $(FLOW_BUILD)/txr_slice/views
SLICE_LAYOUT  := flow/txr_slice/config.mk flow/scan_swap.tcl flow/scan_stitch.tcl \
                 flow/slice_macros.tcl flow/slice_bank_row.tcl flow/slice_pdn.tcl \
                 flow/slice_grid.tcl flow/slice_pins.tcl flow/slice_pick_region.tcl \
                 flow/tapcell.tcl flow/report_placement.tcl flow/spare_islands.tcl flow/estimate_rules.tcl \
                 tools/flow.mk $(REVISION_SLICE_LAYOUT)
SLICE_BACKEND := flow/txr_slice/config.mk flow/txr_slice/backend.mk flow/slice_cts_pre.tcl \
                 flow/slice_cts_post.tcl tools/flow.mk $(REVISION_SLICE_BACKEND)

TOP_SYNTH   := $(FLOW_BUILD)/txr_top/synth
TOP_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/base
TOP_LAYOUT  := flow/txr_top/config.mk flow/scan_swap.tcl flow/top_scan_stitch.tcl \
               flow/top_macros.tcl flow/top_pdn.tcl flow/top_pins.tcl flow/tapcell.tcl \
               flow/report_placement.tcl flow/spare_islands.tcl flow/estimate_rules.tcl tools/flow.mk \
               $(REVISION_TOP_LAYOUT)
TOP_BACKEND := flow/txr_top/config.mk flow/txr_top/backend.mk flow/top_clock_tree.tcl \
               flow/top_post_cts.tcl flow/top_shift_mode.tcl constraints/txr_top.shift.sdc tools/flow.mk \
               $(REVISION_TOP_BACKEND)

# Other targets read these build folders while a run may rebuild them, so
# every run of a level holds that level's lock, and make looks at its files
# again once it has the lock.
locked = $(call dry_lock,$(FLOW_BUILD)/$(1).lock) $(MAKE) --no-print-directory $(2)

# ----------------------------------------------------------------------------
# Dry runs
# ----------------------------------------------------------------------------
# make -n and make -q write nothing. The stamps are then neither hashed nor
# rewritten, so make judges each stage by the dates of its stamp and inputs,
# as for any other target, and no lock is taken.
MAKE_LETTERS := $(filter-out -%,$(firstword $(MAKEFLAGS)))
DRY_RUN      := $(if $(findstring n,$(MAKE_LETTERS))$(findstring q,$(MAKE_LETTERS)),1)
STAMP_FORCE  := $(if $(DRY_RUN),,FORCE)

# $(call dry_lock,LOCK_FILE[,FLOCK_OPTIONS]) takes a lock, except in a dry run
dry_lock = $(if $(DRY_RUN),,mkdir -p $(dir $(1)) && flock $(2) $(1))

.PHONY: synth-slice place-slice cts-slice grt-slice route-slice gds-slice views-slice slice-views \
        signoff-slice synth-top place-top cts-top grt-top route-top gds-top signoff-top picture-top \
        record-stamps check-flow-slice check-flow-top check-flow-fail \
        check-floorplan check-floorplan-fail ci-flow

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# Each stage follows the contents of its inputs, not their dates. Its output
# depends on a stamp in build/flow/stamps, named after the stage, that holds
# the hashes of the inputs and is rewritten only when they change. Dry runs
# are described below.
#
# A stage whose output exists but has no stamp yet keeps that output where
# no input is newer than it, as make judged by dates before. A fresh
# checkout dates every file after the build, so a build that is known to
# match the checkout, such as a copy of another checkout's build, is taken
# over with make record-stamps, which dates every stamp as its output.
#
# A stamp is always rewritten while its output is missing. A placement
# empties the results folder after make has looked at the later outputs, so
# an unchanged stamp would leave them deleted.
#
# $(call record_stamp,OUTPUT[,MORE_INPUTS]) is the recipe of a stamp whose
# prerequisites are the inputs. MORE_INPUTS are hashed but not made: the
# top reads them from the slice, which has a lock of its own.
stamp_inputs = $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^) $(2))

define record_stamp
@mkdir -p $(@D) && sha256sum $(stamp_inputs) > $@.new
@if [ -f $(1) ] && { [ "$(FLOW_ADOPT)" = 1 ] || { [ ! -f $@ ] && [ -z "$$(find $(stamp_inputs) -newer $(1))" ]; }; }; then \
  mv $@.new $@ && touch -r $(1) $@ && echo "$(@F): stamp taken for the existing $(notdir $(1))"; \
elif [ ! -f $@ ] || [ ! -f $(1) ]; then mv $@.new $@; \
elif cmp -s $@.new $@; then rm $@.new; \
else echo "$(@F): changed" $$(awk 'NR == FNR { old[$$2] = $$1; next } old[$$2] != $$1 { print $$2 }' $@ $@.new); \
  mv $@.new $@; fi
endef

# $(call keep_if_same,FILE) after a stage puts FILE.last back where FILE
# came out the same, so that a netlist keeps its date, and dates the stage's
# stamp as FILE.
keep_if_same = if cmp -s $(1) $(1).last; then mv $(1).last $(1); else rm -f $(1).last; fi; touch -r $(1) $<

FORCE:

# Takeover of a current build
record-stamps:
	$(MAKE) --no-print-directory FLOW_ADOPT=1 gds-top$(if $(wildcard $(SLICE_REPORTS)/6_timing_func.rpt), gds-slice)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
synth-slice:
	+$(call locked,txr_slice,$(SLICE_SYNTH)/txr_slice.v)

$(FLOW_STAMPS)/synth-slice: $(RTL_SOURCES) constraints/txr_slice.func.sdc tools/synth.tcl tools/flow.mk $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_SYNTH)/txr_slice.v)

$(SLICE_SYNTH)/txr_slice.v: $(FLOW_STAMPS)/synth-slice
	@test -n "$(RTL_SOURCES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(SLICE_SYNTH)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $(SLICE_SYNTH)/sources.txt
	test ! -f $@ || cp -p $@ $@.last
	$(call synthesize,txr_slice,$(SLICE_SYNTH),constraints/txr_slice.func.sdc,$(SLICE_SYNTH)/sources.txt,,,keep_paths)
	$(call keep_if_same,$@)

# Each placement starts from an empty results folder, because the flow does
# not follow a new netlist past its skipped synthesis step.
place-slice:
	+$(call locked,txr_slice,$(SLICE_RESULTS)/3_place.odb)

$(FLOW_STAMPS)/place-slice: $(SLICE_SYNTH)/txr_slice.v constraints/txr_slice.func.sdc $(SLICE_LAYOUT) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_RESULTS)/3_place.odb)

$(SLICE_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place-slice
	rm -rf $(FLOW_BUILD)/txr_slice/results $(FLOW_BUILD)/txr_slice/logs \
	       $(FLOW_BUILD)/txr_slice/reports $(FLOW_BUILD)/txr_slice/objects
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/txr_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/txr_slice.func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call layout,txr_slice,place,DESIGN_CONFIG=$(SLICE_CONFIG))

# The stages after placement read backend.mk, which includes config.mk, so
# a change to backend.mk or a hook restarts the flow at the clock tree and
# leaves placement alone.
slice_backend = $(call layout,txr_slice,$(1),DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) $(2))

cts-slice:
	+$(call locked,txr_slice,$(SLICE_RESULTS)/4_cts.odb)

$(FLOW_STAMPS)/cts-slice: $(SLICE_RESULTS)/3_place.odb constraints/txr_slice.func.sdc $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_RESULTS)/4_cts.odb)

$(SLICE_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts-slice
	$(call slice_backend,do-cts)

# Global routing is kept as a stage of its own, since congestion and timing
# are judged there before detailed routing.
grt-slice:
	+$(call locked,txr_slice,$(SLICE_RESULTS)/5_1_grt.odb)

$(FLOW_STAMPS)/grt-slice: $(SLICE_RESULTS)/4_cts.odb $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_RESULTS)/5_1_grt.odb)

$(SLICE_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt-slice
	$(call slice_backend,do-5_1_grt)

route-slice:
	+$(call locked,txr_slice,$(SLICE_RESULTS)/5_route.odb)

$(FLOW_STAMPS)/route-slice: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_RESULTS)/5_route.odb)

$(SLICE_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route-slice
	$(call slice_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the database, DEF, netlist, parasitics and GDS. Both
# modes are then timed on the extracted parasitics. The GDS writer records
# the time of writing in the file, so those times are set to zero, to make a
# rebuilt GDS equal to the last one.
gds-slice:
	+$(call locked,txr_slice,$(SLICE_RESULTS)/6_final.gds $(SLICE_REPORTS)/6_timing_func.rpt)

$(FLOW_STAMPS)/gds-slice: $(SLICE_RESULTS)/5_route.odb $(SLICE_BACKEND) scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_RESULTS)/6_final.gds)

$(SLICE_RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds-slice
	$(call slice_backend,do-finish)
	$(call slice_backend,do-gds)
	python3 scripts/gds_fixed_time.py $@

$(FLOW_STAMPS)/timing-slice: $(SLICE_RESULTS)/6_final.gds constraints/txr_slice.func.sdc \
                             constraints/txr_slice.shift.sdc flow/slice_timing.tcl $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_REPORTS)/6_timing_func.rpt,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef)

$(SLICE_REPORTS)/6_timing_func.rpt: $(FLOW_STAMPS)/timing-slice
	for mode in func shift; do \
	  $(call layout_script,txr_slice,flow/slice_timing.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	    TIMING_DATABASE=6_final.odb TIMING_SPEF=6_final.spef \
	    TIMING_SDC=$(CURDIR)/constraints/txr_slice.$$mode.sdc RUN_LOG_NAME_STEM=6_timing_$$mode) || exit 1; \
	done

# Worst paths of the pick loop on the routed slice, with the clock arrivals
# at their launch and capture registers (flow's extraction)
.PHONY: loop-paths
loop-paths: gds-slice
	$(call layout_script,txr_slice,flow/loop_paths.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	  LOOP_REPORT=$(SLICE_REPORTS)/loop_paths.txt)
	cat $(SLICE_REPORTS)/loop_paths.txt

# Views of the routed slice for the top: LEF, and Liberty at the fast,
# typical and slow corners, one corner in each run. They are written
# to new/ first, and a view equal to the last one keeps its file and date.
# The top depends on slice-views.
views-slice slice-views:
	+$(call locked,txr_slice,$(SLICE_VIEWS)/txr_slice.lef)

$(FLOW_STAMPS)/views-slice: $(SLICE_RESULTS)/6_final.gds constraints/txr_slice.func.sdc flow/level_views.tcl \
                            tools/gate_inputs.tcl \
                            $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_VIEWS)/txr_slice.lef,$(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef)

$(SLICE_VIEWS)/txr_slice.lef: $(FLOW_STAMPS)/views-slice
	rm -rf $(SLICE_VIEWS)/new
	mkdir -p $(SLICE_VIEWS)/new
	grep -v '^set_driving_cell' constraints/txr_slice.func.sdc > $(SLICE_VIEWS)/new/txr_slice.views.sdc
	for corner in fast typical slow; do \
	  $(call layout_script,txr_slice,flow/level_views.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	    CORNERS=$$corner VIEWS_DATABASE=6_final.odb VIEWS_SPEF=6_final.spef \
	    VIEWS_SDC=$(SLICE_VIEWS)/new/txr_slice.views.sdc VIEWS_DIR=$(SLICE_VIEWS)/new \
	    RUN_LOG_NAME_STEM=slice_views_$$corner) || exit 1; \
	done
	for view in $(SLICE_VIEWS)/new/*; do \
	  cmp -s $$view $(SLICE_VIEWS)/$${view##*/} || mv $$view $(SLICE_VIEWS)/; \
	done
	rm -rf $(SLICE_VIEWS)/new
	touch -r $@ $<

# Whole sign-off of the routed slice, with its figures added to
# runs/signoff.csv. A run takes 20 minutes or more and up to 36 GB, so only
# one runs on a machine at a time.
SIGNOFF_CORES ?= 8

# A release run adds --release, so that one run also applies the release bars.
SIGNOFF_FLAGS ?= --record

signoff-slice: views-slice
	signoff run signoff/txr_slice$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The slice is a black box in synthesis of the top. Once the slice has been
# placed, its slow timing view stands for it.
SLICE_VIEW_SLOW := $(SLICE_VIEWS)/txr_slice_slow.lib

synth-top:
	+$(call locked,txr_top,$(TOP_SYNTH)/txr_top.v)

$(FLOW_STAMPS)/synth-top: $(RTL_SOURCES) constraints/txr_top.func.sdc tools/synth.tcl tools/flow.mk $(STAMP_FORCE)
	$(call record_stamp,$(TOP_SYNTH)/txr_top.v,$(wildcard $(SLICE_VIEW_SLOW)))

$(TOP_SYNTH)/txr_top.v: $(FLOW_STAMPS)/synth-top
	@test -n "$(RTL_SOURCES)" || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(abspath $(RTL_SOURCES)) > $(TOP_SYNTH)/sources.txt
	test ! -f $@ || cp -p $@ $@.last
	$(call synthesize,txr_top,$(TOP_SYNTH),constraints/txr_top.func.sdc,$(TOP_SYNTH)/sources.txt,txr_slice,$(SLICE_VIEW_SLOW))
	$(call keep_if_same,$@)

# Every layout stage of the top reads the slice's LEF and Liberty views, and
# the last one merges its GDS. Each top target brings the slice up to date
# first under the slice's lock, and its stages then hash those files as
# they stand.
SLICE_VIEW_FILES := $(SLICE_VIEWS)/txr_slice.lef $(SLICE_VIEWS)/txr_slice_fast.lib \
                    $(SLICE_VIEWS)/txr_slice_typical.lib $(SLICE_VIEW_SLOW)

place-top cts-top grt-top route-top gds-top: slice-views

place-top:
	+$(call locked,txr_top,$(TOP_RESULTS)/3_place.odb)

$(FLOW_STAMPS)/place-top: $(TOP_SYNTH)/txr_top.v constraints/txr_top.func.sdc $(TOP_LAYOUT) $(STAMP_FORCE)
	$(call record_stamp,$(TOP_RESULTS)/3_place.odb,$(SLICE_VIEW_FILES))

$(TOP_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place-top
	rm -rf $(FLOW_BUILD)/txr_top/results $(FLOW_BUILD)/txr_top/logs \
	       $(FLOW_BUILD)/txr_top/reports $(FLOW_BUILD)/txr_top/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/txr_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/txr_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,txr_top,place,DESIGN_CONFIG=$(TOP_CONFIG))

# The stages after placement read backend.mk, which includes config.mk, so
# a change to backend.mk or a hook restarts the flow at the clock tree.
top_backend = $(call layout,txr_top,$(1),DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) $(2))

cts-top:
	+$(call locked,txr_top,$(TOP_RESULTS)/4_cts.odb)

$(FLOW_STAMPS)/cts-top: $(TOP_RESULTS)/3_place.odb constraints/txr_top.func.sdc $(TOP_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(TOP_RESULTS)/4_cts.odb,$(SLICE_VIEW_FILES))

$(TOP_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts-top
	$(call top_backend,do-cts)

# Global routing is a stage of its own, where congestion and timing are
# judged before detailed routing.
grt-top:
	+$(call locked,txr_top,$(TOP_RESULTS)/5_1_grt.odb)

$(FLOW_STAMPS)/grt-top: $(TOP_RESULTS)/4_cts.odb $(TOP_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(TOP_RESULTS)/5_1_grt.odb,$(SLICE_VIEW_FILES))

$(TOP_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt-top
	$(call top_backend,do-5_1_grt)

route-top:
	+$(call locked,txr_top,$(TOP_RESULTS)/5_route.odb)

$(FLOW_STAMPS)/route-top: $(TOP_RESULTS)/5_1_grt.odb $(TOP_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(TOP_RESULTS)/5_route.odb,$(SLICE_VIEW_FILES))

$(TOP_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route-top
	$(call top_backend,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final stage writes the database, the DEF for sign-off, the netlist
# and the parasitics, then the GDS with the slice's merged in once it
# exists, its time stamps set to zero as for the slice.
gds-top:
	+$(call locked,txr_top,$(TOP_RESULTS)/6_final.gds)

$(FLOW_STAMPS)/gds-top: $(TOP_RESULTS)/5_route.odb $(TOP_BACKEND) flow/top_layer_rc.tcl \
                        scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(TOP_RESULTS)/6_final.gds,$(SLICE_VIEW_FILES) $(wildcard $(SLICE_RESULTS)/6_final.gds))

$(TOP_RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds-top
	$(call top_backend,do-finish)
	$(call top_backend,do-gds)
	python3 scripts/gds_fixed_time.py $@

# Whole sign-off of the routed top, one whole run on a machine at a time.
# The bump feed points are written from the final DEF first. The grade has
# the same grid, so its DEF must give the points that are written.
signoff-top: gds-top
	python3 scripts/bump_sources.py $(patsubst $(CURDIR)/%,%,$(TOP_RESULTS))/6_final.def --toml signoff/txr_top.common.toml \
	  --bumps 36 $(if $(GRADE)$(REVISION),--check)
	signoff run signoff/txr_top$(GRADE_SUFFIX).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# Picture of the routed top, drawn by OpenROAD from the final DEF
picture-top: gds-top
	mkdir -p $(FLOW_BUILD)/txr_top/picture doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_SLICE_LEF=$(SLICE_VIEWS)/txr_slice.lef PICTURE_FILE=$(FLOW_BUILD)/txr_top/picture/txr_top.png \
	  openroad -exit flow/top_picture.tcl > $(FLOW_BUILD)/txr_top/picture/picture.log 2>&1
	cp $(FLOW_BUILD)/txr_top/picture/txr_top.png doc/images/txr_top$(GRADE_SUFFIX).png

# Pictures of the routed slice and of the top's spine centre, around the
# merger and the CSR block, with the spare islands highlighted
.PHONY: picture-spares
picture-spares: gds-top
	mkdir -p $(FLOW_BUILD)/pictures doc/images
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(SLICE_RESULTS)/6_final.def \
	  PICTURE_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef PICTURE_AREA= \
	  PICTURE_FILE=$(FLOW_BUILD)/pictures/txr_slice_spares.png \
	  openroad -gui -exit flow/spare_picture.tcl > $(FLOW_BUILD)/pictures/slice.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	  PICTURE_LEFS=$(SLICE_VIEWS)/txr_slice.lef PICTURE_AREA="150 80 300 205" \
	  PICTURE_FILE=$(FLOW_BUILD)/pictures/txr_top_spares.png \
	  openroad -gui -exit flow/spare_picture.tcl > $(FLOW_BUILD)/pictures/top.log 2>&1
	cp $(FLOW_BUILD)/pictures/txr_slice_spares.png $(FLOW_BUILD)/pictures/txr_top_spares.png doc/images/

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------
# Constraints that match nothing, unconstrained endpoints, illegal macros and
# open supply pins, once for each mode.
check-flow-slice: place-slice
	$(call layout_script,txr_slice,flow/check_placed.tcl,DESIGN_CONFIG=$(SLICE_CONFIG) CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_slice.func.sdc)
	$(call layout_script,txr_slice,flow/check_placed.tcl,DESIGN_CONFIG=$(SLICE_CONFIG) CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_slice.shift.sdc)

check-flow-top: place-top
	$(call layout_script,txr_top,flow/check_placed.tcl,DESIGN_CONFIG=$(TOP_CONFIG) CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_top.func.sdc)
	$(call layout_script,txr_top,flow/check_placed.tcl,DESIGN_CONFIG=$(TOP_CONFIG) CHECK_DATABASE=3_place.odb CHECK_SDC=$(CURDIR)/constraints/txr_top.shift.sdc)

# The case names a port that the slice lacks and leaves the outputs without
# a delay, so the check must fail on it.
check-flow-fail: place-slice
	if $(call layout_script,txr_slice,flow/check_placed.tcl,DESIGN_CONFIG=$(SLICE_CONFIG) CHECK_DATABASE=3_place.odb \
	     CHECK_SDC=$(CURDIR)/tests/cases/txr_slice.unmatched.sdc RUN_LOG_NAME_STEM=check_placed_fail); then \
	  echo "check-flow-fail: the check passed constraints with a dead name and a gap"; exit 1; \
	else echo "check-flow-fail: the check failed as it must"; fi

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------
check-floorplan: place-slice
	$(call layout_script,txr_slice,scripts/check_floorplan.tcl,DESIGN_CONFIG=$(SLICE_CONFIG) CHECK_DATABASE=3_place.odb)
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(call layout_script,txr_top,scripts/check_floorplan.tcl,DESIGN_CONFIG=$(TOP_CONFIG) CHECK_DATABASE=3_place.odb); \
	else echo "check_floorplan: txr_top is not placed, so it is not checked"; fi

# $(call floorplan_fault,NAME,VARIABLES,FAULT) runs the slice's check on a
# bad input, which passes only if the check fails and its log holds FAULT,
# an extended regular expression. The log is read because a failure for any
# other reason would prove nothing about the case.
SLICE_LOGS := $(FLOW_BUILD)/txr_slice/logs/asap7/txr_slice/base
define floorplan_fault
rm -f $(SLICE_LOGS)/$(1).log
if $(call layout_script,txr_slice,scripts/check_floorplan.tcl,CHECK_DATABASE=3_place.odb \
     RUN_LOG_NAME_STEM=$(1) $(2)); then \
  echo "$(1): the check passed its bad input"; exit 1; \
elif grep -Eq 'FAIL: .*$(3)' $(SLICE_LOGS)/$(1).log; then \
  echo "$(1): the check failed on its bad input as it must"; \
else echo "$(1): the check failed, but not with the fault '$(3)'"; exit 1; fi
endef

# The cases are the slice's pins moved to the north edge in its settings, a
# spare flop behind a functional clock gate, a spare flop taken out of its
# chain (both edits of the placed database in memory), and a spare table
# that gives the pick cluster 4 islands instead of 5.
check-floorplan-fail: place-slice
	$(call floorplan_fault,check_floorplan_fail,DESIGN_CONFIG=$(CURDIR)/tests/cases/txr_slice_pin_side.mk,SLICE_PIN_EDGE is top)
	$(call floorplan_fault,check_floorplan_gated_clock,CHECK_EDIT_TCL=$(CURDIR)/tests/cases/spare_gated_clock.tcl,spare flop .* passes clock gates)
	$(call floorplan_fault,check_floorplan_off_chain,CHECK_EDIT_TCL=$(CURDIR)/tests/cases/spare_off_chain.tcl,spare flop .* is on no scan chain)
	$(call floorplan_fault,check_floorplan_table_count,CHECK_SPECIFICATION=$(CURDIR)/tests/cases/spare_table_count.rst,spare unit pick has 5 islands)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis and placement of the slice, the main partition, with its checks.
ci-flow: place-slice
	$(MAKE) --no-print-directory check-flow-slice check-floorplan check-flow-fail check-floorplan-fail
