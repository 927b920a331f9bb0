# ============================================================================
# handoff.mk  Hand-off views of both levels and both revisions
# ============================================================================

HANDOFF            := build/handoff
HANDOFF_SIGNOFF    := build/signoff
VIEW_CORNERS       := fast typical slow
EXTRACTION_CORNERS := SS TT FF
HANDOFF_MODES      := func shift

TOP_VIEWS     := $(FLOW_BUILD)/txr_top/views
TOP_ECO_VIEWS := $(FLOW_BUILD)/txr_top/views-eco
TOP_LOGS      := $(FLOW_BUILD)/txr_top/logs/asap7/txr_top

# The ECO make file is read after this one, so the ECO folders that the
# rules below depend on are named here again.
ECO_SLICE_VIEWS := $(FLOW_BUILD)/txr_slice/views-eco
ECO_TOP_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/eco

.PHONY: handoff handoff-base handoff-eco handoff-fail views-top views-top-eco

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# $(call need,FILES,HINT) fails on the first missing file
need = for file in $(1); do \
         test -f $$file || { echo "$$file is missing: $(2)"; exit 1; }; \
       done

slice_libs = $(foreach corner,$(VIEW_CORNERS),$(1)/txr_slice_$(corner).lib)

signoff_input   = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' $(1) $(2)
signoff_verdict = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("PARTIAL" if report["not_run"] else report["verdict"])' $(1)

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------
# One corner in each run of the layout tool, as for the slice. The top's
# settings give no typical libraries, so the typical run gets them on the
# command line, with the slice's typical view. SLICE_VIEWS picks the
# slice's views that the top's settings read.
# $(call top_views,VIEWS_DIR,FLOW_VARIANT,SLICE_VIEWS)
define top_views
mkdir -p $(1)
grep -v '^set_driving_cell' constraints/txr_top.func.sdc > $(1)/txr_top.views.sdc
for corner in $(VIEW_CORNERS); do \
  $(call layout_script,txr_top,flow/level_views.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk \
    FLOW_VARIANT=$(2) SLICE_VIEWS=$(3) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(3)/txr_slice_typical.lib' \
    CORNERS=$$corner VIEWS_DATABASE=6_final.odb VIEWS_SPEF=6_final.spef \
    VIEWS_SDC=$(1)/txr_top.views.sdc VIEWS_DIR=$(1) RUN_LOG_NAME_STEM=top_views_$$corner) || exit 1; \
done
endef

# Each run must have read the slice's Liberty of its own corner from the
# given views and no other slice Liberty.
# $(call check_slice_liberty,LOG_DIR,SLICE_VIEWS)
define check_slice_liberty
(for corner in $(VIEW_CORNERS); do \
  log=$(1)/top_views_$$corner.log; \
  grep -q "^read_liberty -corner $$corner $(2)/txr_slice_$$corner.lib$$" $$log \
    || { echo "$$log: the $$corner view was not built on $(2)/txr_slice_$$corner.lib"; exit 1; }; \
  if grep "^read_liberty .*/txr_slice_[a-z]*\.lib" $$log | grep -v "$(2)/txr_slice_$$corner.lib$$"; then \
    echo "$$log: the $$corner view read another slice Liberty, above"; exit 1; \
  fi; \
done)
endef

views-top:
	@$(call need,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef,make gds-top)
	@$(call need,$(call slice_libs,$(SLICE_VIEWS)),make views-slice)
	$(call locked,txr_top,$(TOP_VIEWS)/txr_top.lef)

$(TOP_VIEWS)/txr_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(call slice_libs,$(SLICE_VIEWS)) \
                          constraints/txr_top.func.sdc flow/level_views.tcl
	$(call top_views,$(TOP_VIEWS),base,$(SLICE_VIEWS))
	$(call check_slice_liberty,$(TOP_LOGS)/base,$(SLICE_VIEWS)) || { rm -f $@; exit 1; }

# The ECO top is the base top's database and parasitics, timed with the ECO
# slice's views.
views-top-eco:
	@$(call need,$(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.spef,make eco-top)
	@$(call need,$(call slice_libs,$(ECO_SLICE_VIEWS)),make eco-views-slice)
	$(call locked,txr_top,$(TOP_ECO_VIEWS)/txr_top.lef)

$(TOP_ECO_VIEWS)/txr_top.lef: $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.spef \
                              $(call slice_libs,$(ECO_SLICE_VIEWS)) constraints/txr_top.func.sdc flow/level_views.tcl
	$(call top_views,$(TOP_ECO_VIEWS),eco,$(ECO_SLICE_VIEWS))
	$(call check_slice_liberty,$(TOP_LOGS)/eco,$(ECO_SLICE_VIEWS)) || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The netlists and parasitics are those of the whole sign-off run of each
# level, so a run must be complete, and the GDS of each level must be the one
# that its run read. The slice views must be those that the top's run read.
# A metal revision pairs a top run with a slice run of another name, given
# as TOP_SUFFIX.
# $(call check_runs,REVISION,RUN_SUFFIX,SLICE_RESULTS,SLICE_VIEWS,TOP_RESULTS[,TOP_SUFFIX])
define check_runs
@for name in txr_slice$(2) txr_top$(or $(6),$(2)); do \
  run=$(HANDOFF_SIGNOFF)/$$name; \
  test -f $$run/report.json || { echo "handoff $(1): no sign-off run of $$name in $$run"; exit 1; }; \
  verdict=$$($(call signoff_verdict,$$run/report.json)) || exit 1; \
  test "$$verdict" != PARTIAL || { echo "handoff $(1): $$run is not a whole sign-off run"; exit 1; }; \
  $(call need,$$run/layout/final.v $(foreach corner,$(EXTRACTION_CORNERS),$$run/parasitics/$(corner).spef),handoff $(1) needs the whole run $$run); \
done
@set -- $(HANDOFF_SIGNOFF)/txr_slice$(2) $(3)/6_final.gds \
       $(HANDOFF_SIGNOFF)/txr_top$(or $(6),$(2)) $(5)/6_final.gds \
       $(foreach file,$(4)/txr_slice.lef $(call slice_libs,$(4)),$(HANDOFF_SIGNOFF)/txr_top$(or $(6),$(2)) $(file)); \
while [ $$# -gt 0 ]; do \
  run=$$1; file=$$2; shift 2; \
  test -f $$file || { echo "handoff $(1): $$file is missing"; exit 1; }; \
  recorded=$$($(call signoff_input,$$run/report.json,$${file#$(CURDIR)/})) || exit 1; \
  test -n "$$recorded" || { echo "handoff $(1): the run $$run did not read $$file"; exit 1; }; \
  test "$$recorded" = "$$(sha256sum $$file | cut -d' ' -f1)" \
    || { echo "handoff $(1): $$file has changed since the run $$run read it"; exit 1; }; \
done
endef

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
# A revision is written into a folder of its own and renamed once complete,
# so a failed hand-off leaves no folder that looks whole. Each file's source
# is kept for the manifest.
# $(call write_handoff,REVISION,RUN_SUFFIX,SLICE_RESULTS,SLICE_VIEWS,TOP_RESULTS,TOP_VIEWS[,TOP_SUFFIX])
define write_handoff
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial
mkdir -p $(addprefix $(HANDOFF)/$(1).partial/,gds lef lib netlist spef sdc)
@set -e; folder=$(HANDOFF)/$(1).partial; \
deliver() { cp $$1 $$folder/$$2; echo "$$2 $${1#$(CURDIR)/}" >> $$folder/sources; }; \
deliver $(3)/6_final.gds gds/txr_slice.gds; \
deliver $(5)/6_final.gds gds/txr_top.gds; \
deliver $(4)/txr_slice.lef lef/txr_slice.lef; \
deliver $(6)/txr_top.lef lef/txr_top.lef; \
for corner in $(VIEW_CORNERS); do \
  deliver $(4)/txr_slice_$$corner.lib lib/txr_slice_$$corner.lib; \
  deliver $(6)/txr_top_$$corner.lib lib/txr_top_$$corner.lib; \
done; \
for level in txr_slice txr_top; do \
  run=$(HANDOFF_SIGNOFF)/$$level$$(test $$level = txr_top && echo '$(or $(7),$(2))' || echo '$(2)'); \
  deliver $$run/layout/final.v netlist/$$level.v; \
  for corner in $(EXTRACTION_CORNERS); do deliver $$run/parasitics/$$corner.spef spef/$$level.$$corner.spef; done; \
  for mode in $(HANDOFF_MODES); do deliver constraints/$$level.$$mode.sdc sdc/$$level.$$mode.sdc; done; \
done
@set -e; folder=$(HANDOFF)/$(1).partial; \
{ \
  echo "Blencathra-TXR hand-off, revision $(1)"; \
  echo "Commit $$(git describe --always --dirty), written $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
  echo; \
  echo "Sign-off runs of the netlists and parasitics"; \
  for name in txr_slice$(2) txr_top$(or $(7),$(2)); do \
    run=$(HANDOFF_SIGNOFF)/$$name; \
    printf '%-18s %-36s SIGNOFF %-8s finished %s\n' $$name $$run \
      "$$($(call signoff_verdict,$$run/report.json))" "$$(date -u -r $$run/report.json '+%Y-%m-%d %H:%M UTC')"; \
  done; \
  echo "Each GDS is the one that its level's run read, and the slice views are those that the top's run read."; \
  echo; \
  echo "Files"; \
  while read file source; do \
    printf '%s  %-26s %s\n' "$$(sha256sum $$folder/$$file | cut -d' ' -f1)" $$file $$source; \
  done < $$folder/sources; \
} > $$folder/manifest.txt; \
rm $$folder/sources
mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
@echo "handoff $(1): $(HANDOFF)/$(1), manifest $(HANDOFF)/$(1)/manifest.txt"
endef

handoff: handoff-base handoff-eco handoff-metal handoff-eco-metal

handoff-base:
	$(call check_runs,base,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS))
	$(MAKE) --no-print-directory views-top
	$(call write_handoff,base,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS),$(TOP_VIEWS))

handoff-eco:
	$(call check_runs,eco,-eco,$(SLICE_ECO_RESULTS),$(SLICE_ECO_VIEWS),$(TOP_ECO_RESULTS))
	$(MAKE) --no-print-directory views-top-eco
	$(call write_handoff,eco,-eco,$(SLICE_ECO_RESULTS),$(SLICE_ECO_VIEWS),$(TOP_ECO_RESULTS),$(TOP_ECO_VIEWS))

# The metal tops are the metal database and parasitics, timed with the base
# or the ECO slice's views.
TOP_METAL_VIEWS     := $(FLOW_BUILD)/txr_top/views-metal
TOP_ECO_METAL_VIEWS := $(FLOW_BUILD)/txr_top/views-eco-metal
METAL_TOP_RESULTS     := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/metal
ECO_METAL_TOP_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/eco-metal

.PHONY: handoff-metal handoff-eco-metal views-top-metal views-top-eco-metal

views-top-metal:
	@$(call need,$(METAL_TOP_RESULTS)/6_final.odb $(METAL_TOP_RESULTS)/6_final.spef,make metal-top)
	$(call locked,txr_top,$(TOP_METAL_VIEWS)/txr_top.lef)

$(TOP_METAL_VIEWS)/txr_top.lef: $(METAL_TOP_RESULTS)/6_final.odb $(METAL_TOP_RESULTS)/6_final.spef \
                                $(call slice_libs,$(SLICE_VIEWS)) constraints/txr_top.func.sdc flow/level_views.tcl
	$(call top_views,$(TOP_METAL_VIEWS),metal,$(SLICE_VIEWS))
	$(call check_slice_liberty,$(TOP_LOGS)/metal,$(SLICE_VIEWS)) || { rm -f $@; exit 1; }

views-top-eco-metal:
	@$(call need,$(ECO_METAL_TOP_RESULTS)/6_final.odb $(ECO_METAL_TOP_RESULTS)/6_final.spef,make eco-metal-top)
	$(call locked,txr_top,$(TOP_ECO_METAL_VIEWS)/txr_top.lef)

$(TOP_ECO_METAL_VIEWS)/txr_top.lef: $(ECO_METAL_TOP_RESULTS)/6_final.odb $(ECO_METAL_TOP_RESULTS)/6_final.spef \
                                    $(call slice_libs,$(ECO_SLICE_VIEWS)) constraints/txr_top.func.sdc flow/level_views.tcl
	$(call top_views,$(TOP_ECO_METAL_VIEWS),eco-metal,$(ECO_SLICE_VIEWS))
	$(call check_slice_liberty,$(TOP_LOGS)/eco-metal,$(ECO_SLICE_VIEWS)) || { rm -f $@; exit 1; }

handoff-metal:
	$(call check_runs,metal,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(METAL_TOP_RESULTS),-metal)
	$(MAKE) --no-print-directory views-top-metal
	$(call write_handoff,metal,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(METAL_TOP_RESULTS),$(TOP_METAL_VIEWS),-metal)

handoff-eco-metal:
	$(call check_runs,eco-metal,-eco,$(SLICE_ECO_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_METAL_TOP_RESULTS),-eco-metal)
	$(MAKE) --no-print-directory views-top-eco-metal
	$(call write_handoff,eco-metal,-eco,$(SLICE_ECO_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_METAL_TOP_RESULTS),$(TOP_ECO_METAL_VIEWS),-eco-metal)

# ----------------------------------------------------------------------------
# Checks on bad inputs
# ----------------------------------------------------------------------------
# The base top's views were built on the base slice's Liberty, so the first
# check must fail on them as the ECO top's. The second swaps the two levels'
# runs, so each level's GDS is held against the other level's record.
HANDOFF_FAIL := $(HANDOFF)/fail

handoff-fail:
	@if $(call check_slice_liberty,$(TOP_LOGS)/base,$(ECO_SLICE_VIEWS)); then \
	  echo "handoff-fail: the Liberty check passed the base top's views as the ECO top's"; exit 1; \
	else echo "handoff-fail: the Liberty check failed as it must"; fi
	rm -rf $(HANDOFF_FAIL)
	mkdir -p $(HANDOFF_FAIL)/runs
	ln -s $(CURDIR)/$(HANDOFF_SIGNOFF)/txr_top $(HANDOFF_FAIL)/runs/txr_slice
	ln -s $(CURDIR)/$(HANDOFF_SIGNOFF)/txr_slice $(HANDOFF_FAIL)/runs/txr_top
	@if $(MAKE) --no-print-directory handoff-base HANDOFF_SIGNOFF=$(HANDOFF_FAIL)/runs HANDOFF=$(HANDOFF_FAIL); then \
	  echo "handoff-fail: the hand-off passed with the levels' runs swapped"; exit 1; \
	else echo "handoff-fail: the sign-off record check failed as it must"; fi
	rm -rf $(HANDOFF_FAIL)
