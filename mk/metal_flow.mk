# ============================================================================
# metal_flow.mk  Layout and sign-off of the metal revision
# ============================================================================

# The metal revision is the flow variant metal of the top. Its script
# rewires spare cells of the routed base top and reroutes the touched nets,
# and the flow's final report and GDS stages then write its database, DEF,
# netlist, parasitics and GDS. The top of the hold-and-metal revision is the
# metal top with the ECO slice's GDS merged in, as the ECO top is the base
# top's.
TOP_METAL_RESULTS     := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/metal
TOP_METAL_REPORTS     := $(FLOW_BUILD)/txr_top/reports/asap7/txr_top/metal
TOP_ECO_METAL_RESULTS := $(FLOW_BUILD)/txr_top/results/asap7/txr_top/eco-metal
TOP_METAL_FILES       := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

top_metal = $(call layout,txr_top,$(1),DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk FLOW_VARIANT=metal $(2))

.PHONY: metal-top eco-metal-top signoff-top-metal signoff-top-eco-metal signoff-metal own-checks-metal

# ----------------------------------------------------------------------------
# Metal change of the routed top
# ----------------------------------------------------------------------------
metal-top:
	+$(call locked,txr_top,$(TOP_METAL_RESULTS)/6_final.gds)

$(FLOW_STAMPS)/metal-top: $(TOP_RESULTS)/6_final.odb flow/top_metal.tcl $(TOP_BACKEND) $(STAMP_FORCE)
	$(call record_stamp,$(TOP_METAL_RESULTS)/6_1_fill.odb)

$(TOP_METAL_RESULTS)/6_1_fill.odb: $(FLOW_STAMPS)/metal-top
	rm -rf $(TOP_METAL_RESULTS) $(TOP_METAL_REPORTS) $(FLOW_BUILD)/txr_top/logs/asap7/txr_top/metal
	mkdir -p $(TOP_METAL_RESULTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_METAL_RESULTS)/6_final.sdc
	$(call top_metal,run,RUN_SCRIPT=$(CURDIR)/flow/top_metal.tcl RUN_LOG_NAME_STEM=top_metal \
	  ECO_START_DATABASE=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc)

$(FLOW_STAMPS)/metal-gds-top: $(TOP_METAL_RESULTS)/6_1_fill.odb flow/top_layer_rc.tcl scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(TOP_METAL_RESULTS)/6_final.gds,$(SLICE_VIEW_FILES) $(wildcard $(SLICE_RESULTS)/6_final.gds))

$(TOP_METAL_RESULTS)/6_final.gds: $(FLOW_STAMPS)/metal-gds-top
	$(call top_metal,do-6_report)
	$(call top_metal,do-gds)
	python3 scripts/gds_fixed_time.py $@

# ----------------------------------------------------------------------------
# Top of the hold-and-metal revision
# ----------------------------------------------------------------------------
eco-metal-top:
	+$(call locked,txr_top,$(TOP_ECO_METAL_RESULTS)/6_final.gds)

$(FLOW_STAMPS)/eco-metal-top: $(TOP_METAL_RESULTS)/6_final.gds $(SLICE_ECO_RESULTS)/6_final.gds \
                              scripts/gds_fixed_time.py $(STAMP_FORCE)
	$(call record_stamp,$(TOP_ECO_METAL_RESULTS)/6_final.gds)

$(TOP_ECO_METAL_RESULTS)/6_final.gds: $(FLOW_STAMPS)/eco-metal-top
	rm -rf $(TOP_ECO_METAL_RESULTS) $(FLOW_BUILD)/txr_top/logs/asap7/txr_top/eco-metal
	mkdir -p $(TOP_ECO_METAL_RESULTS) $(FLOW_BUILD)/txr_top/logs/asap7/txr_top/eco-metal
	cp $(addprefix $(TOP_METAL_RESULTS)/,$(TOP_METAL_FILES)) $(TOP_ECO_METAL_RESULTS)/
	$(call layout,txr_top,do-gds,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk FLOW_VARIANT=eco-metal \
	  ADDITIONAL_GDS=$(SLICE_ECO_RESULTS)/6_final.gds GDS_ALLOW_EMPTY=fakeregfile.*)
	python3 scripts/gds_fixed_time.py $@

# ----------------------------------------------------------------------------
# Sign-off of the metal revision
# ----------------------------------------------------------------------------
signoff-top-metal: metal-top metal-synth-top metal-sources
	signoff run signoff/txr_top-metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top-eco-metal: eco-metal-top metal-synth-top eco-metal-sources
	signoff run signoff/txr_top-eco-metal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Own checks of the metal revisions
# ----------------------------------------------------------------------------
# The checks of each revision run on its netlists, parasitics and sign-off
# runs: the metal top with the base slice, and with the ECO slice.
METAL_OWN_CHECKS := flat-timing ir-sum scan-shift check-reset-netlist check-slvt

METAL_CHECK_VARIABLES := \
  FLAT_VARIANT_txr_slice=base FLAT_VARIANT_txr_top=metal FLAT_BUILD=$(CURDIR)/build/flat-metal \
  FLAT_SIGNOFF_DIR_txr_slice=$(CURDIR)/build/signoff/txr_slice \
  FLAT_SIGNOFF_DIR_txr_top=$(CURDIR)/build/signoff/txr_top-metal \
  SLICE_FLOW_RESULTS=$(SLICE_RESULTS) TOP_FLOW_RESULTS=$(TOP_METAL_RESULTS) \
  SCAN_BUILD=$(CURDIR)/build/checks-metal/scan CHECKS_BUILD=$(CURDIR)/build/checks-metal \
  CHECK_SLICE_NETLIST=$(SLICE_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(TOP_METAL_RESULTS)/6_final.v

ECO_METAL_CHECK_VARIABLES := \
  FLAT_VARIANT_txr_slice=eco FLAT_VARIANT_txr_top=eco-metal FLAT_BUILD=$(CURDIR)/build/flat-eco-metal \
  FLAT_SIGNOFF_DIR_txr_slice=$(CURDIR)/build/signoff/txr_slice-eco \
  FLAT_SIGNOFF_DIR_txr_top=$(CURDIR)/build/signoff/txr_top-eco-metal \
  SLICE_FLOW_RESULTS=$(SLICE_ECO_RESULTS) TOP_FLOW_RESULTS=$(TOP_ECO_METAL_RESULTS) \
  SCAN_BUILD=$(CURDIR)/build/checks-eco-metal/scan CHECKS_BUILD=$(CURDIR)/build/checks-eco-metal \
  CHECK_SLICE_NETLIST=$(SLICE_ECO_RESULTS)/6_final.v CHECK_TOP_NETLIST=$(TOP_ECO_METAL_RESULTS)/6_final.v

.PHONY: own-checks-eco-metal

# $(call own_checks,LABEL,CHECKS,VARIABLES)
define own_checks
@failed=""; \
for check in $(2); do \
  if $(MAKE) --no-print-directory $$check $(3); then echo "own check $$check ($(1)): PASS"; \
  else echo "own check $$check ($(1)): FAIL"; failed="$$failed $$check"; fi; \
done; \
if [ -n "$$failed" ]; then echo "own checks of the $(1) revision failed:$$failed"; exit 1; fi
endef

own-checks-metal:
	$(call own_checks,metal,$(METAL_OWN_CHECKS) equiv-top-metal-routed,$(METAL_CHECK_VARIABLES))

own-checks-eco-metal:
	$(call own_checks,hold-and-metal,$(METAL_OWN_CHECKS),$(ECO_METAL_CHECK_VARIABLES))

signoff-metal:
	$(MAKE) --no-print-directory signoff-top-metal
	$(MAKE) --no-print-directory own-checks-metal
	$(MAKE) --no-print-directory signoff-top-eco-metal
	$(MAKE) --no-print-directory own-checks-eco-metal

# ----------------------------------------------------------------------------
# Changed paths
# ----------------------------------------------------------------------------
# Worst setup slack at SS and hold slack at FF at the registers whose next
# state the metal revision changes, on the base top and on the metal top.
# The new registers are the spare flops that the metal script uses; spare
# flops without a path in either top are left out of the table.
METAL_ENDPOINTS := u_merger.g_channel*credit_q* u_merger.g_channel*credit_nonzero_q* \
                   u_csr.rdata_q?0??_DFF* u_csr.rdata_q?1??_DFF* u_csr.rdata_q?2??_DFF* u_csr.status_clear_q* \
                   spare_merger_*_flop* spare_status_*_flop* spare_csr_*_flop*

.PHONY: metal-paths
metal-paths: metal-top
	mkdir -p $(TOP_METAL_REPORTS)
	for variant in base metal; do \
	  $(call layout_script,txr_top,flow/endpoint_slack.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk \
	    FLOW_VARIANT=$$variant SLACK_SDC=$(CURDIR)/constraints/txr_top.func.sdc \
	    'SLACK_ENDPOINTS=$(METAL_ENDPOINTS)' SLACK_REPORT=$(TOP_METAL_REPORTS)/changed_paths_$$variant.txt \
	    RUN_LOG_NAME_STEM=endpoint_slack_$$variant) || exit 1; \
	done
	paste $(TOP_METAL_REPORTS)/changed_paths_base.txt $(TOP_METAL_REPORTS)/changed_paths_metal.txt \
	  | awk 'NR == 1 { printf "%-46s %10s %10s   %10s %10s\n", "endpoint", "base SS", "base FF", "metal SS", "metal FF"; next } \
	         $$2 != "-" || $$5 != "-" { printf "%-46s %10s %10s   %10s %10s\n", $$1, $$2, $$3, $$5, $$6 }' \
	  > $(TOP_METAL_REPORTS)/changed_paths.txt
	cat $(TOP_METAL_REPORTS)/changed_paths.txt
