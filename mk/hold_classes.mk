# ============================================================================
# hold_classes.mk  Hold buffers and hold slack of each level by path class
# ============================================================================

HOLD_BUILD         ?= $(GRADE_BUILD)/hold_classes/$(HOLD_LABEL)
HOLD_LABEL         ?= current
HOLD_VARIANT       ?= base
HOLD_SIGNOFF       ?= $(CURDIR)/build/signoff/txr_top$(GRADE_SUFFIX)
HOLD_SLICE_SIGNOFF ?= $(CURDIR)/build/signoff/txr_slice$(GRADE_SUFFIX)
HOLD_RESULTS        = $(FLAT_FLOW)/txr_top/results/asap7/txr_top/$(HOLD_VARIANT)
HOLD_SLICE_RESULTS  = $(FLAT_FLOW)/txr_slice/results/asap7/txr_slice/$(HOLD_VARIANT)

hold_role = $(if $(filter FF,$(1)),fast,slow)

# $(call hold_run,MODE,CORNER)
hold_run = env HOLD_LIBERTY="$(call flat_liberty,$(2)) $(FLAT_FLOW)/txr_slice/views/txr_slice_$(call hold_role,$(2)).lib" \
  HOLD_DATABASE=$(HOLD_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/$(2).spef \
  HOLD_SDC=$(CURDIR)/constraints/txr_top.$(1).sdc HOLD_SDC_HELPER=/opt/signoff/sdc.tcl \
  HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_OUT=$(HOLD_BUILD)/$(1).$(2).tsv \
  HOLD_LINKS=$(HOLD_BUILD)/scan_links.$(1).$(2).tsv \
  $(FLAT_LAYOUT_EXE) -exit -no_splash -threads $(FLAT_THREADS) -log $(HOLD_BUILD)/$(1).$(2).log \
  $(CURDIR)/scripts/hold_classes.tcl > /dev/null

# $(call hold_slice_run,MODE,CORNER), into slice/ of the same folder
hold_slice_run = env HOLD_LIBERTY="$(call flat_liberty,$(2))" \
  HOLD_DATABASE=$(HOLD_SLICE_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_SLICE_SIGNOFF)/parasitics/$(2).spef \
  HOLD_SDC=$(CURDIR)/constraints/txr_slice.$(1).sdc HOLD_SDC_HELPER=/opt/signoff/sdc.tcl \
  HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_OUT=$(HOLD_BUILD)/slice/$(1).$(2).tsv \
  HOLD_LINKS=$(HOLD_BUILD)/slice/scan_links.$(1).$(2).tsv \
  $(FLAT_LAYOUT_EXE) -exit -no_splash -threads $(FLAT_THREADS) -log $(HOLD_BUILD)/slice/$(1).$(2).log \
  $(CURDIR)/scripts/hold_classes.tcl > /dev/null

.PHONY: hold-classes hold-classes-slice

# Every mode at both corners, against the parasitics of the level's last
# sign-off run
hold-classes:
	rm -rf $(HOLD_BUILD)/*.log $(HOLD_BUILD)/*.tsv
	mkdir -p $(HOLD_BUILD)
	status=0; \
	$(call hold_run,func,FF) & one=$$!; $(call hold_run,func,SS) & two=$$!; \
	$(call hold_run,shift,FF) & three=$$!; $(call hold_run,shift,SS) & four=$$!; \
	for job in $$one $$two $$three $$four; do wait $$job || status=1; done; \
	grep -h '^hold classes' $(HOLD_BUILD)/*.log; exit $$status

hold-classes-slice:
	rm -rf $(HOLD_BUILD)/slice
	mkdir -p $(HOLD_BUILD)/slice
	status=0; \
	$(call hold_slice_run,func,FF) & one=$$!; $(call hold_slice_run,func,SS) & two=$$!; \
	$(call hold_slice_run,shift,FF) & three=$$!; $(call hold_slice_run,shift,SS) & four=$$!; \
	for job in $$one $$two $$three $$four; do wait $$job || status=1; done; \
	grep -h '^hold classes' $(HOLD_BUILD)/slice/*.log; exit $$status

# Scan links of each routed level by cause, from the link lists of the two
# targets above, at the level's own repair margin
.PHONY: scan-link-causes

scan-link-causes:
	$(call layout_script,txr_slice,scripts/scan_link_causes.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_slice/backend.mk \
	  CAUSE_LINKS=$(HOLD_BUILD)/slice/scan_links.func.FF.tsv CAUSE_DATABASE=6_final.odb \
	  CAUSE_SPEF_FAST=$(HOLD_SLICE_SIGNOFF)/parasitics/FF.spef CAUSE_SPEF_SLOW=$(HOLD_SLICE_SIGNOFF)/parasitics/SS.spef \
	  CAUSE_OUT=$(HOLD_BUILD)/slice/scan_link_causes.tsv) > $(HOLD_BUILD)/slice/scan_link_causes.log
	$(call layout_script,txr_top,scripts/scan_link_causes.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk \
	  CAUSE_LINKS=$(HOLD_BUILD)/scan_links.func.FF.tsv CAUSE_DATABASE=6_final.odb \
	  CAUSE_SPEF_FAST=$(HOLD_SIGNOFF)/parasitics/FF.spef CAUSE_SPEF_SLOW=$(HOLD_SIGNOFF)/parasitics/SS.spef \
	  CAUSE_OUT=$(HOLD_BUILD)/scan_link_causes.tsv) > $(HOLD_BUILD)/scan_link_causes.log
	grep -h '^scan link causes' $(HOLD_BUILD)/slice/scan_link_causes.log $(HOLD_BUILD)/scan_link_causes.log
