# ============================================================================
# handoff.mk  Hand-off views of both levels
# ============================================================================

HANDOFF   := build/handoff
TOP_VIEWS := $(FLOW_BUILD)/txr_top/views

.PHONY: handoff views-top

# Views of the routed top, one corner in each session as for the slice.
views-top: $(TOP_VIEWS)/txr_top.lef

$(TOP_VIEWS)/txr_top.lef: $(TOP_RESULTS)/6_final.gds constraints/txr_top.func.sdc flow/level_views.tcl
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' constraints/txr_top.func.sdc > $(TOP_VIEWS)/txr_top.views.sdc
	for corner in fast typical slow; do \
	  $(call layout_script,txr_top,flow/level_views.tcl,DESIGN_CONFIG=$(CURDIR)/flow/txr_top/backend.mk \
	    CORNERS=$$corner VIEWS_DATABASE=6_final.odb VIEWS_SPEF=6_final.spef \
	    VIEWS_SDC=$(TOP_VIEWS)/txr_top.views.sdc VIEWS_DIR=$(TOP_VIEWS) \
	    RUN_LOG_NAME_STEM=top_views_$$corner) || exit 1; \
	done

# The netlists and parasitics are the sign-off command's own, from the whole
# run of each level, so the hand-off matches what was signed off.
handoff: views-top
	@for level in txr_slice txr_top; do \
	  test -f build/signoff/$$level/layout/final.v || { echo "handoff: no whole sign-off run of $$level"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/gds/txr_slice.gds
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gds/txr_top.gds
	cp $(SLICE_VIEWS)/txr_slice.lef $(TOP_VIEWS)/txr_top.lef $(HANDOFF)/lef/
	cp $(SLICE_VIEWS)/txr_slice_*.lib $(TOP_VIEWS)/txr_top_*.lib $(HANDOFF)/lib/
	for level in txr_slice txr_top; do \
	  cp build/signoff/$$level/layout/final.v $(HANDOFF)/netlist/$$level.v; \
	  for corner in SS TT FF; do \
	    cp build/signoff/$$level/parasitics/$$corner.spef $(HANDOFF)/spef/$$level.$$corner.spef; \
	  done; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	@ls -R $(HANDOFF)
