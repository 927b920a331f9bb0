# ============================================================================
# eco.mk  Sources, layout and sign-off of the ECO revision
# ============================================================================

ECO_BUILD   := build/eco
ECO_PATCHES  = $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch))

.PHONY: eco-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# rtl/ and tb/ stay as the base revision has them. The ECO revision's sources
# are a patched copy under build/eco, where a file is rewritten only when its
# content changes, so that later stages follow contents.
eco-sources: $(ECO_BUILD)/sources.done

$(ECO_BUILD)/sources.done: $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	cp -r rtl tb $(ECO_BUILD)/patched/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for file in $(ECO_BUILD)/patched/rtl/*.sv $(ECO_BUILD)/patched/tb/*.sv; do \
	  target=$(ECO_BUILD)/$${file#$(ECO_BUILD)/patched/}; \
	  cmp -s $$file $$target || cp $$file $$target; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The layout of the ECO revision is the base's with the ECO script applied.
# The patched RTL is synthesized only as the reference of the equivalence
# check.
ECO_SLICE_SYNTH := $(CURDIR)/$(ECO_BUILD)/flow/txr_slice/synth

.PHONY: eco-synth-slice eco-slice eco-views-slice

eco-synth-slice: $(ECO_SLICE_SYNTH)/txr_slice.v

$(FLOW_STAMPS)/eco-synth-slice: $(ECO_BUILD)/sources.done constraints/txr_slice.func.sdc tools/synth.tcl \
                                tools/flow.mk $(STAMP_FORCE)
	$(call record_stamp,$(ECO_SLICE_SYNTH)/txr_slice.v,$(wildcard $(ECO_BUILD)/rtl/*.sv))

$(ECO_SLICE_SYNTH)/txr_slice.v: $(FLOW_STAMPS)/eco-synth-slice
	mkdir -p $(ECO_SLICE_SYNTH)
	printf '%s\n' $(abspath $(wildcard $(ECO_BUILD)/rtl/*.sv)) > $(ECO_SLICE_SYNTH)/sources.txt
	$(call synthesize,txr_slice,$(ECO_SLICE_SYNTH),constraints/txr_slice.func.sdc,$(ECO_SLICE_SYNTH)/sources.txt,,,keep_paths)

# ----------------------------------------------------------------------------
# ECO of the routed slice
# ----------------------------------------------------------------------------
# The ECO revision is the flow variant eco of the slice. The script writes
# the variant's filled database, and the flow's final report and GDS stages
# then write its database, DEF, netlist, parasitics and GDS.
SLICE_ECO_RESULTS := $(FLOW_BUILD)/txr_slice/results/asap7/txr_slice/eco
SLICE_ECO_REPORTS := $(FLOW_BUILD)/txr_slice/reports/asap7/txr_slice/eco
SLICE_ECO_VIEWS   := $(FLOW_BUILD)/txr_slice/views-eco

slice_eco = $(call layout,txr_slice,$(1),DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) FLOW_VARIANT=eco $(2))

eco-slice:
	+$(call locked,txr_slice,$(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_ECO_REPORTS)/6_timing_func.rpt)

$(FLOW_STAMPS)/eco-slice: $(SLICE_RESULTS)/6_final.odb flow/slice_eco.tcl $(SLICE_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_ECO_RESULTS)/6_1_fill.odb)

$(SLICE_ECO_RESULTS)/6_1_fill.odb: $(FLOW_STAMPS)/eco-slice
	rm -rf $(SLICE_ECO_RESULTS) $(SLICE_ECO_REPORTS) $(FLOW_BUILD)/txr_slice/logs/asap7/txr_slice/eco
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_final.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(call slice_eco,run,RUN_SCRIPT=$(CURDIR)/flow/slice_eco.tcl RUN_LOG_NAME_STEM=slice_eco \
	  ECO_START_DATABASE=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc)

$(FLOW_STAMPS)/eco-gds-slice: $(SLICE_ECO_RESULTS)/6_1_fill.odb scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_ECO_RESULTS)/6_final.gds)

$(SLICE_ECO_RESULTS)/6_final.gds: $(FLOW_STAMPS)/eco-gds-slice
	$(call slice_eco,do-6_report)
	$(call slice_eco,do-gds)
	python3 scripts/gds_fixed_time.py $@

$(FLOW_STAMPS)/eco-timing-slice: $(SLICE_ECO_RESULTS)/6_final.gds constraints/txr_slice.func.sdc \
                                  constraints/txr_slice.shift.sdc flow/slice_timing.tcl $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_ECO_REPORTS)/6_timing_func.rpt)

$(SLICE_ECO_REPORTS)/6_timing_func.rpt: $(FLOW_STAMPS)/eco-timing-slice
	for mode in func shift; do \
	  $(call layout_script,txr_slice,flow/slice_timing.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	    FLOW_VARIANT=eco TIMING_DATABASE=6_final.odb TIMING_SPEF=6_final.spef \
	    TIMING_SDC=$(CURDIR)/constraints/txr_slice.$$mode.sdc RUN_LOG_NAME_STEM=6_timing_$$mode) || exit 1; \
	done

# Views of the ECO slice for the ECO top, one corner in each session
eco-views-slice: $(SLICE_ECO_VIEWS)/txr_slice.lef

$(FLOW_STAMPS)/eco-views-slice: $(SLICE_ECO_RESULTS)/6_final.gds constraints/txr_slice.func.sdc \
                                 flow/level_views.tcl $(STAMP_FORCE)
	$(call record_stamp,$(SLICE_ECO_VIEWS)/txr_slice.lef)

$(SLICE_ECO_VIEWS)/txr_slice.lef: $(FLOW_STAMPS)/eco-views-slice
	mkdir -p $(SLICE_ECO_VIEWS)
	grep -v '^set_driving_cell' constraints/txr_slice.func.sdc > $(SLICE_ECO_VIEWS)/txr_slice.views.sdc
	for corner in fast typical slow; do \
	  $(call layout_script,txr_slice,flow/level_views.tcl,DESIGN_CONFIG=$(SLICE_BACKEND_CONFIG) \
	    FLOW_VARIANT=eco CORNERS=$$corner VIEWS_DATABASE=6_final.odb VIEWS_SPEF=6_final.spef \
	    VIEWS_SDC=$(SLICE_ECO_VIEWS)/txr_slice.views.sdc VIEWS_DIR=$(SLICE_ECO_VIEWS) \
	    RUN_LOG_NAME_STEM=slice_views_$$corner) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Top of the ECO revision
# ----------------------------------------------------------------------------
# The top is frozen: its database, DEF, netlist and parasitics are the
# base's, and only its GDS is merged again with the ECO slice's GDS.
TOP_ECO_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/eco
TOP_ECO_FILES   := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

.PHONY: eco-top

eco-top:
	+$(call locked,txr_top,$(TOP_ECO_RESULTS)/6_final.gds)

$(FLOW_STAMPS)/eco-top: $(TOP_RESULTS)/6_final.gds $(SLICE_ECO_RESULTS)/6_final.gds scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(TOP_ECO_RESULTS)/6_final.gds)

$(TOP_ECO_RESULTS)/6_final.gds: $(FLOW_STAMPS)/eco-top
	rm -rf $(TOP_ECO_RESULTS) $(FLOW_BUILD)/txr_top/logs/asap7/txr_top/eco
	mkdir -p $(TOP_ECO_RESULTS) $(FLOW_BUILD)/txr_top/logs/asap7/txr_top/eco
	cp $(addprefix $(TOP_RESULTS)/,$(TOP_ECO_FILES)) $(TOP_ECO_RESULTS)/
	$(call layout,txr_top,do-gds,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk FLOW_VARIANT=eco \
	  ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds GDS_ALLOW_EMPTY=fakeregfile.*)
	python3 scripts/gds_fixed_time.py $@

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------
# The slice's run comes first, since the top's reads its verdict. The own
# checks run on the ECO revision's netlists, parasitics and sign-off runs.
# The slice's scan chains are the base's, so their stitch report is the
# base's too.
ECO_CHECKS := $(CURDIR)/build/checks-eco
ECO_OWN_CHECKS := flat-timing ir-sum scan-shift check-reset-netlist check-slvt

ECO_CHECK_VARIABLES := \
  FLAT_VARIANT=eco FLAT_BUILD=$(CURDIR)/build/flat-eco \
  FLAT_SIGNOFF_DIR_txr_slice=$(CURDIR)/build/signoff/txr_slice-eco \
  FLAT_SIGNOFF_DIR_txr_top=$(CURDIR)/build/signoff/txr_top-eco \
  SLICE_FLOW_RESULTS=$(SLICE_ECO_RESULTS) TOP_FLOW_RESULTS=$(TOP_ECO_RESULTS) \
  SCAN_BUILD=$(ECO_CHECKS)/scan CHECKS_BUILD=$(ECO_CHECKS) \
  CHECK_SLICE_NETLIST=$(SLICE_ECO_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v

.PHONY: signoff-eco signoff-slice-eco signoff-top-eco own-checks-eco

signoff-slice-eco: eco-slice eco-views-slice eco-synth-slice
	signoff run signoff/txr_slice-eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco: eco-top
	signoff run signoff/txr_top-eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco:
	$(MAKE) --no-print-directory signoff-slice-eco
	$(MAKE) --no-print-directory signoff-top-eco
	$(MAKE) --no-print-directory own-checks-eco

own-checks-eco:
	@failed=""; \
	for check in $(ECO_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES); then echo "own check $$check (eco): PASS"; \
	  else echo "own check $$check (eco): FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the ECO revision failed:$$failed"; exit 1; fi
