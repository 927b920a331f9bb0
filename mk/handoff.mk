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

.PHONY: handoff handoff-base handoff-eco handoff-fail views-top views-top-eco check-handoff-sdc check-handoff-sdc-fail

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
  $(call layout_script,txr_top,flow/level_views.tcl,DESIGN_CONFIG=$(TOP_BACKEND_CONFIG) \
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
# Hand-off constraints
# ----------------------------------------------------------------------------
# The repository's constraints ask the sign-off command's helper for the
# clock arrival at the port registers. flow/handoff_sdc.tcl repeats the
# timing step of a sign-off run at one mode and corner, must find every
# endpoint slack of that step again, and writes the constraints with the
# arrival as numbers, together with the port slacks of the step. A run's
# files serve every revision that delivers its level.
HANDOFF_SDC             := $(HANDOFF)/constraints
HANDOFF_CHECK           := $(HANDOFF)/check
HANDOFF_JOBS            ?= 4
HANDOFF_REVISIONS       := base eco metal eco-metal g11 b
PORT_SLACK_TOLERANCE_PS := 1

HANDOFF_RUNS_base      := txr_slice txr_top
HANDOFF_RUNS_eco       := txr_slice-eco txr_top-eco
HANDOFF_RUNS_metal     := txr_slice txr_top-metal
HANDOFF_RUNS_eco-metal := txr_slice-eco txr_top-eco-metal
HANDOFF_RUNS_g11       := txr_slice_g11 txr_top_g11
HANDOFF_RUNS_b         := txr_slice-b txr_top-b
HANDOFF_RUNS           := $(sort $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_RUNS_$(revision))))

run_level  = $(firstword $(subst -, ,$(patsubst %_g11,%,$(1))))
extraction = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# $(call handoff_sdc_files,RUNS)
handoff_sdc_files = $(foreach run,$(1),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS), \
                      $(HANDOFF_SDC)/$(run)/$(call run_level,$(run)).$(mode).$(corner).sdc)))

# $(call handoff_sdc,RUNS) brings the files of the runs up to date
handoff_sdc = $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(call handoff_sdc_files,$(1))

# $(call signoff_read,RUN,FILE) fails unless the run read FILE as it stands
signoff_read = test "$$($(call signoff_input,$(HANDOFF_SIGNOFF)/$(1)/report.json,$(2)))" = "$$(sha256sum $(2) | cut -d' ' -f1)" \
                 || { echo "handoff: the run $(1) read another $(2)"; exit 1; }

# $(call handoff_sdc_rule,RUN,MODE,CORNER)
define handoff_sdc_rule
$(HANDOFF_SDC)/$(1)/$(call run_level,$(1)).$(2).$(3).sdc: $(HANDOFF_SIGNOFF)/$(1)/report.json \
    constraints/$(call run_level,$(1)).$(2).sdc flow/handoff_sdc.tcl scripts/port_slacks.tcl
	@mkdir -p $$(@D)
	@$$(call signoff_read,$(1),constraints/$(call run_level,$(1)).$(2).sdc)
	@SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$(1)/timing/$(2)/$(call extraction,$(3)) \
	  CONSTRAINTS=constraints/$(call run_level,$(1)).$(2).sdc HANDOFF_SDC=$$@ PORT_SLACKS=$$(basename $$@).ports \
	  TOLERANCE_PS=$(PORT_SLACK_TOLERANCE_PS) \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || { grep -a '^handoff_sdc:' $$(basename $$@).log; echo "handoff: $$@ failed, see $$(basename $$@).log"; \
	       rm -f $$@; exit 1; }
	@grep -a 'endpoint slacks' $$(basename $$@).log | sed 's|^handoff_sdc:|$$@:|'
endef
$(foreach run,$(HANDOFF_RUNS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(eval $(call handoff_sdc_rule,$(run),$(mode),$(corner))))))

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------
# A revision is written into a folder of its own and renamed once complete,
# so a failed hand-off leaves no folder that looks whole. Each file's source
# is kept for the manifest. The scan chain lists are traced in the routed
# netlists of the results folders, the top's through the slice's.
# $(call write_handoff,REVISION,RUN_SUFFIX,SLICE_RESULTS,SLICE_VIEWS,TOP_RESULTS,TOP_VIEWS[,TOP_SUFFIX])
define write_handoff
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/$(1).partial
mkdir -p $(addprefix $(HANDOFF)/$(1).partial/,gds lef lib netlist spef sdc scan)
@set -e; folder=$(HANDOFF)/$(1).partial; \
deliver() { cp $$1 $$folder/$$2; echo "$$2 $${1#$(CURDIR)/}" >> $$folder/sources; }; \
list_chains() { python3 scripts/scan_chain_list.py $$3 --top $$1 --chains $$2 $${4:+--block $$4} \
                  --output $$folder/scan/$$1.chains.txt; \
                echo "scan/$$1.chains.txt $${3#$(CURDIR)/}" >> $$folder/sources; }; \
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
  for mode in $(HANDOFF_MODES); do \
    for corner in $(VIEW_CORNERS); do \
      deliver $(HANDOFF_SDC)/$${run##*/}/$$level.$$mode.$$corner.sdc sdc/$$level.$$mode.$$corner.sdc; \
    done; \
  done; \
done; \
list_chains txr_slice 4 $(3)/6_final.v; \
list_chains txr_top 8 $(5)/6_final.v $(3)/6_final.v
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
    printf '%s  %-32s %s\n' "$$(sha256sum $$folder/$$file | cut -d' ' -f1)" $$file $$source; \
  done < $$folder/sources; \
} > $$folder/manifest.txt; \
rm $$folder/sources
mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
@echo "handoff $(1): $(HANDOFF)/$(1), manifest $(HANDOFF)/$(1)/manifest.txt"
endef

handoff: handoff-base handoff-eco handoff-metal handoff-eco-metal handoff-g11 handoff-b

handoff-base:
	$(call check_runs,base,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS))
	$(MAKE) --no-print-directory views-top
	$(call handoff_sdc,$(HANDOFF_RUNS_base))
	$(call write_handoff,base,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(TOP_RESULTS),$(TOP_VIEWS))

handoff-eco:
	$(call check_runs,eco,-eco,$(SLICE_ECO_RESULTS),$(SLICE_ECO_VIEWS),$(TOP_ECO_RESULTS))
	$(MAKE) --no-print-directory views-top-eco
	$(call handoff_sdc,$(HANDOFF_RUNS_eco))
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
	$(call handoff_sdc,$(HANDOFF_RUNS_metal))
	$(call write_handoff,metal,,$(SLICE_RESULTS),$(SLICE_VIEWS),$(METAL_TOP_RESULTS),$(TOP_METAL_VIEWS),-metal)

handoff-eco-metal:
	$(call check_runs,eco-metal,-eco,$(SLICE_ECO_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_METAL_TOP_RESULTS),-eco-metal)
	$(MAKE) --no-print-directory views-top-eco-metal
	$(call handoff_sdc,$(HANDOFF_RUNS_eco-metal))
	$(call write_handoff,eco-metal,-eco,$(SLICE_ECO_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_METAL_TOP_RESULTS),$(TOP_ECO_METAL_VIEWS),-eco-metal)

# The 1.1 GHz grade is its own pair of layouts and runs, built with
# GRADE=g11 in build/g11. Its top views are written there by the same rule.
G11_FLOW          := $(CURDIR)/build/g11/flow
G11_SLICE_RESULTS := $(G11_FLOW)/txr_slice/results/asap7/txr_slice/base
G11_SLICE_VIEWS   := $(G11_FLOW)/txr_slice/views
G11_TOP_RESULTS   := $(G11_FLOW)/txr_top/results/asap7/txr_top/base
G11_TOP_VIEWS     := $(G11_FLOW)/txr_top/views

.PHONY: handoff-g11
handoff-g11:
	$(call check_runs,g11,_g11,$(G11_SLICE_RESULTS),$(G11_SLICE_VIEWS),$(G11_TOP_RESULTS))
	$(MAKE) --no-print-directory views-top-g11
	$(call handoff_sdc,$(HANDOFF_RUNS_g11))
	$(call write_handoff,g11,_g11,$(G11_SLICE_RESULTS),$(G11_SLICE_VIEWS),$(G11_TOP_RESULTS),$(G11_TOP_VIEWS))

# Revision b is its own pair of layouts and runs, built with REVISION=b in
# build/b. Its top views are written there by the same rule, with b's
# settings.
B_FLOW          := $(CURDIR)/build/b/flow
B_SLICE_HANDOFF := $(B_FLOW)/txr_slice/results/asap7/txr_slice/base
B_TOP_HANDOFF   := $(B_FLOW)/txr_top/results/asap7/txr_top/base

.PHONY: handoff-b
handoff-b:
	$(call check_runs,b,-b,$(B_SLICE_HANDOFF),$(B_FLOW)/txr_slice/views,$(B_TOP_HANDOFF))
	$(MAKE) --no-print-directory views-top-b
	$(call handoff_sdc,$(HANDOFF_RUNS_b))
	$(call write_handoff,b,-b,$(B_SLICE_HANDOFF),$(B_FLOW)/txr_slice/views,$(B_TOP_HANDOFF),$(B_FLOW)/txr_top/views)

# ----------------------------------------------------------------------------
# Check of the hand-off constraints
# ----------------------------------------------------------------------------
# Each hand-off SDC is read with the hand-off netlist, parasitics and slice
# view in a plain session of the open timer, and its port slacks must equal
# those of the sign-off step that it was made from. The sequential cell
# libraries are run-time copies of the kit's whose clock-gate arcs from CLK
# to GCLK carry no condition. With the kit's copies the timer stops the
# clock at every clock gate that the shift mode holds open, where the
# sign-off run times the registers behind it.
HANDOFF_KIT     := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
HANDOFF_LIBERTY := $(CURDIR)/build/handoff_liberty

$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	awk '/^ *timing *\( *\)/ { timing = 1; gate = 0 } \
	     timing && /timing_type *: *combinational/ { gate = 1 } \
	     timing && gate && /^ *when *: *"\(ENA\) \+ \(!ENA \* SE\)";/ { next } \
	     /^ *(internal_power|pin|cell) *\(/ { timing = 0; gate = 0 } { print }' $< > $@.new
	mv $@.new $@

HANDOFF_SEQ_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(foreach corner,SS TT FF, \
                         $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

# $(call handoff_cells,RUN,EXTRACTION_CORNER)
handoff_cells = $(foreach flavour,LVT RVT SLVT, \
                  $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_$(2)_nldm_211120.lib.gz \
                  $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(2)_nldm_220122.lib.gz \
                  $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_$(2)_nldm_211120.lib.gz \
                  $(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_$(flavour)_$(2)_nldm_220123.lib \
                  $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_$(2)_nldm_211120.lib.gz) \
                $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib

# $(call check_liberty,FOLDER,LEVEL,CORNER,RUN) adds the hand-off slice view for the top
check_liberty = $(strip $(call handoff_cells,$(4),$(call extraction,$(3))) $(if $(filter txr_top,$(2)),$(1)/lib/txr_slice_$(3).lib))

# $(call check_handoff,LABEL,FOLDER,LEVEL,CORNER,RUN,SDC,REFERENCE,OUT)
define check_handoff
CHECK_LABEL=$(1) CHECK_DESIGN=$(3) CHECK_NETLIST=$(2)/netlist/$(3).v \
  CHECK_SPEF=$(2)/spef/$(3).$(call extraction,$(4)).spef CHECK_SDC=$(6) CHECK_REFERENCE=$(7) \
  CHECK_OUT=$(8).ports CHECK_TOLERANCE_PS=$(PORT_SLACK_TOLERANCE_PS) CHECK_LIBERTY="$(call check_liberty,$(2),$(3),$(4),$(5))" \
  sta -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl > $(8).log 2>&1; \
status=$$?; grep -a '^check_handoff_sdc' $(8).log; \
grep -aq '^check_handoff_sdc .*: PASS' $(8).log && test $$status -eq 0 \
  || { grep -aq '^check_handoff_sdc .*: FAIL' $(8).log \
         || echo "check_handoff_sdc $(1): FAIL, the timer stopped with status $$status, see $(8).log"; exit 1; }
endef

# $(call check_handoff_rule,REVISION,RUN,LEVEL,MODE,CORNER)
define check_handoff_rule
HANDOFF_CHECKS += $(HANDOFF_CHECK)/$(1)/$(3).$(4).$(5).ports
$(HANDOFF_CHECK)/$(1)/$(3).$(4).$(5).ports: $(HANDOFF_SEQ_LIBERTY)
	@mkdir -p $$(@D)
	@$$(call check_handoff,$(1)/$(3).$(4).$(5),$(HANDOFF)/$(1),$(3),$(5),$(2),$(HANDOFF)/$(1)/sdc/$(3).$(4).$(5).sdc,$(HANDOFF_SDC)/$(2)/$(3).$(4).$(5).ports,$$(basename $$@))
endef
HANDOFF_CHECKS :=
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach run,$(HANDOFF_RUNS_$(revision)),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call check_handoff_rule,$(revision),$(run),$(call run_level,$(run)),$(mode),$(corner)))))))

# Every check runs, and the count of those that passed comes last.
check-handoff-sdc:
	@rm -rf $(HANDOFF_CHECK)
	@$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) $(HANDOFF_CHECKS); status=$$?; \
	passed=$$(cat /dev/null $(HANDOFF_CHECKS:.ports=.log) 2>/dev/null | grep -ac '^check_handoff_sdc .*: PASS'); \
	echo "check-handoff-sdc: $$passed passed, $$(($(words $(HANDOFF_CHECKS)) - passed)) failed"; \
	test $$status -eq 0 && test $$passed -eq $(words $(HANDOFF_CHECKS))

# The check must fail on a hand-off SDC without the miss inputs' setup
# budget, on one that names a port that does not exist, on the repository's
# own constraints, which read the helper, on a port slack file with one
# line cut short, on the grade's file with the 1.0 GHz period and on
# revision b's file without the miss inputs' setup budget. The generator
# must refuse the shift-mode constraints on the
# functional timing step, whose endpoint slacks they do not give again.
HANDOFF_FAIL_REVISION := base
HANDOFF_FAIL_RUN      := txr_top
HANDOFF_FAIL_NAME     := txr_top.func.slow
HANDOFF_FAIL_CUT      := /^set_input_delay .* -max .*\$$miss_inputs$$/d
HANDOFF_FAIL_BUDGET   := miss_data[0] (input, max): untimed here
HANDOFF_FAIL_PORT     := read_sdc: Warning
HANDOFF_FAIL_HELPER   := reads the sign-off command's helper
HANDOFF_FAIL_LINE     := is not a port slack
HANDOFF_FAIL_GRADE    := port slacks differ
HANDOFF_FAIL_FOLDER   := $(HANDOFF_CHECK)-fail

# $(call expect_failure,CASE,SDC,REFERENCE,MESSAGE[,REVISION,RUN])
define expect_failure
if ($(call check_handoff,$(1),$(HANDOFF)/$(or $(5),$(HANDOFF_FAIL_REVISION)),txr_top,slow,$(or $(6),$(HANDOFF_FAIL_RUN)),$(2),$(3),$(HANDOFF_FAIL_FOLDER)/$(1))); then \
  echo "check-handoff-sdc-fail: the check passed the $(1) case"; exit 1; \
fi; \
grep -aqF "$(4)" $(HANDOFF_FAIL_FOLDER)/$(1).log \
  || { echo "check-handoff-sdc-fail: the $(1) case failed, but not with \"$(4)\""; exit 1; }; \
echo "check-handoff-sdc-fail: the $(1) case failed as it must"
endef

check-handoff-sdc-fail:
	@rm -rf $(HANDOFF_FAIL_FOLDER)
	@mkdir -p $(HANDOFF_FAIL_FOLDER)
	@sdc=$(HANDOFF)/$(HANDOFF_FAIL_REVISION)/sdc/$(HANDOFF_FAIL_NAME).sdc; \
	test -f $$sdc || { echo "check-handoff-sdc-fail: $$sdc is missing"; exit 1; }; \
	sed '$(HANDOFF_FAIL_CUT)' $$sdc > $(HANDOFF_FAIL_FOLDER)/budget.sdc; \
	test $$(($$(wc -l < $$sdc) - $$(wc -l < $(HANDOFF_FAIL_FOLDER)/budget.sdc))) -eq 1 \
	  || { echo "check-handoff-sdc-fail: the edit of $$sdc took out other than one line"; exit 1; }; \
	sed 's/get_ports {miss_valid /get_ports {miss_vallid /' $$sdc > $(HANDOFF_FAIL_FOLDER)/port.sdc; \
	! cmp -s $$sdc $(HANDOFF_FAIL_FOLDER)/port.sdc || { echo "check-handoff-sdc-fail: the edit of $$sdc changed nothing"; exit 1; }
	@sed '5s/\t[^\t]*$$//' $(HANDOFF_SDC)/$(HANDOFF_FAIL_RUN)/$(HANDOFF_FAIL_NAME).ports > $(HANDOFF_FAIL_FOLDER)/short_line.ports
	@$(call expect_failure,budget,$(HANDOFF_FAIL_FOLDER)/budget.sdc,$(HANDOFF_SDC)/$(HANDOFF_FAIL_RUN)/$(HANDOFF_FAIL_NAME).ports,$(HANDOFF_FAIL_BUDGET))
	@$(call expect_failure,port,$(HANDOFF_FAIL_FOLDER)/port.sdc,$(HANDOFF_SDC)/$(HANDOFF_FAIL_RUN)/$(HANDOFF_FAIL_NAME).ports,$(HANDOFF_FAIL_PORT))
	@$(call expect_failure,helper,constraints/txr_top.func.sdc,$(HANDOFF_SDC)/$(HANDOFF_FAIL_RUN)/$(HANDOFF_FAIL_NAME).ports,$(HANDOFF_FAIL_HELPER))
	@$(call expect_failure,reference,$(HANDOFF)/$(HANDOFF_FAIL_REVISION)/sdc/$(HANDOFF_FAIL_NAME).sdc,$(HANDOFF_FAIL_FOLDER)/short_line.ports,$(HANDOFF_FAIL_LINE))
	@sdc=$(HANDOFF)/g11/sdc/$(HANDOFF_FAIL_NAME).sdc; \
	test -f $$sdc || { echo "check-handoff-sdc-fail: $$sdc is missing"; exit 1; }; \
	sed 's/^set core_period 909$$/set core_period 1000/' $$sdc > $(HANDOFF_FAIL_FOLDER)/grade_period.sdc; \
	! cmp -s $$sdc $(HANDOFF_FAIL_FOLDER)/grade_period.sdc || { echo "check-handoff-sdc-fail: the edit of $$sdc changed nothing"; exit 1; }
	@$(call expect_failure,grade_period,$(HANDOFF_FAIL_FOLDER)/grade_period.sdc,$(HANDOFF_SDC)/txr_top_g11/$(HANDOFF_FAIL_NAME).ports,$(HANDOFF_FAIL_GRADE),g11,txr_top_g11)
	@sdc=$(HANDOFF)/b/sdc/$(HANDOFF_FAIL_NAME).sdc; \
	test -f $$sdc || { echo "check-handoff-sdc-fail: $$sdc is missing"; exit 1; }; \
	sed '$(HANDOFF_FAIL_CUT)' $$sdc > $(HANDOFF_FAIL_FOLDER)/revision_b.sdc; \
	test $$(($$(wc -l < $$sdc) - $$(wc -l < $(HANDOFF_FAIL_FOLDER)/revision_b.sdc))) -eq 1 \
	  || { echo "check-handoff-sdc-fail: the edit of $$sdc took out other than one line"; exit 1; }
	@$(call expect_failure,revision_b,$(HANDOFF_FAIL_FOLDER)/revision_b.sdc,$(HANDOFF_SDC)/txr_top-b/$(HANDOFF_FAIL_NAME).ports,$(HANDOFF_FAIL_BUDGET),b,txr_top-b)
	@if SIGNOFF_TIMING=$(HANDOFF_SIGNOFF)/$(HANDOFF_FAIL_RUN)/timing/func/SS CONSTRAINTS=constraints/txr_top.shift.sdc \
	     HANDOFF_SDC=$(HANDOFF_FAIL_FOLDER)/generator.sdc PORT_SLACKS=$(HANDOFF_FAIL_FOLDER)/generator.ports \
	     TOLERANCE_PS=$(PORT_SLACK_TOLERANCE_PS) openroad -no_splash -no_init -threads 1 -exit flow/handoff_sdc.tcl \
	     > $(HANDOFF_FAIL_FOLDER)/generator.log 2>&1; then \
	  echo "check-handoff-sdc-fail: the generator took the shift-mode constraints on the functional step"; exit 1; \
	fi; \
	grep -a '^handoff_sdc: .* endpoints differ' $(HANDOFF_FAIL_FOLDER)/generator.log \
	  || { echo "check-handoff-sdc-fail: the generator failed for another reason, see $(HANDOFF_FAIL_FOLDER)/generator.log"; exit 1; }; \
	test ! -f $(HANDOFF_FAIL_FOLDER)/generator.sdc || { echo "check-handoff-sdc-fail: the generator wrote a file"; exit 1; }; \
	echo "check-handoff-sdc-fail: the generator case failed as it must"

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
