# ============================================================================
# hold_classes.mk  Hold buffers and hold slack of the top by path class
# ============================================================================

HOLD_BUILD   ?= $(GRADE_BUILD)/hold_classes/$(HOLD_LABEL)
HOLD_LABEL   ?= current
HOLD_VARIANT ?= base
HOLD_SIGNOFF ?= $(CURDIR)/build/signoff/txr_top$(GRADE_SUFFIX)
HOLD_RESULTS  = $(FLAT_FLOW)/txr_top/results/asap7/txr_top/$(HOLD_VARIANT)

hold_role = $(if $(filter FF,$(1)),fast,slow)

# $(call hold_run,MODE,CORNER)
hold_run = env HOLD_LIBERTY="$(call flat_liberty,$(2)) $(FLAT_FLOW)/txr_slice/views/txr_slice_$(call hold_role,$(2)).lib" \
  HOLD_DATABASE=$(HOLD_RESULTS)/6_final.odb HOLD_SPEF=$(HOLD_SIGNOFF)/parasitics/$(2).spef \
  HOLD_SDC=$(CURDIR)/constraints/txr_top.$(1).sdc HOLD_SDC_HELPER=/opt/signoff/sdc.tcl \
  HOLD_MODE=$(1) HOLD_CORNER=$(2) HOLD_OUT=$(HOLD_BUILD)/$(1).$(2).tsv \
  $(FLAT_LAYOUT_EXE) -exit -no_splash -threads $(FLAT_THREADS) -log $(HOLD_BUILD)/$(1).$(2).log \
  $(CURDIR)/scripts/hold_classes.tcl > /dev/null

.PHONY: hold-classes

# Every mode at both corners, against the parasitics of the top's last
# sign-off run
hold-classes:
	rm -rf $(HOLD_BUILD)
	mkdir -p $(HOLD_BUILD)
	status=0; \
	$(call hold_run,func,FF) & one=$$!; $(call hold_run,func,SS) & two=$$!; \
	$(call hold_run,shift,FF) & three=$$!; $(call hold_run,shift,SS) & four=$$!; \
	for job in $$one $$two $$three $$four; do wait $$job || status=1; done; \
	grep -h '^hold classes' $(HOLD_BUILD)/*.log; exit $$status
