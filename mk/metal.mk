# ============================================================================
# metal.mk  Sources and reference synthesis of the metal revision
# ============================================================================

METAL_BUILD     := build/metal
ECO_METAL_BUILD := build/eco-metal

METAL_RTL_PATCHES = $(sort $(wildcard eco/metal/rtl/*.patch))
METAL_TB_PATCHES  = $(sort $(wildcard eco/metal/tb/*.patch))
METAL_PATCHES     = $(METAL_RTL_PATCHES) $(METAL_TB_PATCHES)

# A testbench hunk of the metal revision that does not apply on top of the
# hold ECO's testbench patch has its own copy in eco/metal/tb-eco, which then
# replaces eco/metal/tb in the combined revision.
ECO_METAL_TB_PATCHES = $(or $(sort $(wildcard eco/metal/tb-eco/*.patch)),$(METAL_TB_PATCHES))
ECO_METAL_PATCHES    = $(ECO_PATCHES) $(METAL_RTL_PATCHES) $(ECO_METAL_TB_PATCHES)

.PHONY: metal-sources eco-metal-sources metal-synth-top

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# rtl/, tb/ and model/ stay as the base has them. Each revision's sources are
# a patched copy, where a file is rewritten only when its content changes, so
# that later stages follow contents.
# $(call patched_copy,BUILD,PATCHES)
define patched_copy
rm -rf $(1)/patched
mkdir -p $(1)/patched $(1)/rtl $(1)/tb $(1)/model
cp -r rtl tb model $(1)/patched/
for patch in $(2); do \
  echo "applying $$patch"; \
  patch -d $(1)/patched -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
done
for file in $(1)/patched/rtl/*.sv $(1)/patched/tb/*.sv $(1)/patched/model/*.sv; do \
  target=$(1)/$${file#$(1)/patched/}; \
  cmp -s $$file $$target || cp $$file $$target; \
done
touch $(1)/sources.done
endef

metal-sources: $(METAL_BUILD)/sources.done

$(METAL_BUILD)/sources.done: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(METAL_PATCHES)
	@test -n "$(METAL_RTL_PATCHES)" || { echo "no patch in eco/metal/rtl"; exit 1; }
	$(call patched_copy,$(METAL_BUILD),$(METAL_PATCHES))

# The metal change on top of the hold ECO, applied in that order
eco-metal-sources: $(ECO_METAL_BUILD)/sources.done

$(ECO_METAL_BUILD)/sources.done: $(wildcard rtl/*.sv tb/*.sv model/*.sv) $(ECO_METAL_PATCHES)
	@test -n "$(ECO_PATCHES)" -a -n "$(METAL_RTL_PATCHES)" || { echo "no patch of the hold ECO or the metal revision"; exit 1; }
	$(call patched_copy,$(ECO_METAL_BUILD),$(ECO_METAL_PATCHES))

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The metal revision is made on the routed top with spare cells. The patched
# RTL is synthesized only as the reference of the equivalence check, with
# the slice a black box behind its slow timing view, as in the base top.
METAL_STAMPS    := $(CURDIR)/$(METAL_BUILD)/flow/stamps
METAL_TOP_SYNTH := $(CURDIR)/$(METAL_BUILD)/flow/txr_top/synth

metal-synth-top: $(METAL_TOP_SYNTH)/txr_top.v

$(METAL_STAMPS)/metal-synth-top: $(METAL_BUILD)/sources.done constraints/txr_top.func.sdc tools/synth.tcl \
                                 tools/flow.mk $(STAMP_FORCE)
	$(call record_stamp,$(METAL_TOP_SYNTH)/txr_top.v,$(wildcard $(METAL_BUILD)/rtl/*.sv) $(wildcard $(SLICE_VIEW_SLOW)))

$(METAL_TOP_SYNTH)/txr_top.v: $(METAL_STAMPS)/metal-synth-top
	mkdir -p $(METAL_TOP_SYNTH)
	printf '%s\n' $(abspath $(wildcard $(METAL_BUILD)/rtl/*.sv)) > $(METAL_TOP_SYNTH)/sources.txt
	test ! -f $@ || cp -p $@ $@.last
	$(call synthesize,txr_top,$(METAL_TOP_SYNTH),constraints/txr_top.func.sdc,$(METAL_TOP_SYNTH)/sources.txt,txr_slice,$(SLICE_VIEW_SLOW))
	$(call keep_if_same,$@)
