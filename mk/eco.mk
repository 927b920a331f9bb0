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
