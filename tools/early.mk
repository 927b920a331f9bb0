# ============================================================================
# early.mk  laypnr command line that writes a placed DEF
# ============================================================================

EARLY_LAYOUT_EXE ?= /usr/local/bin/laypnr

# $(call early_def,DATABASE,DEF)
define early_def
printf 'read_db %s\nwrite_def %s\n' $(1) $(2) \
  | $(EARLY_LAYOUT_EXE) -exit -no_splash -threads 1 -log $(2).log /dev/stdin > /dev/null \
  || { tail -5 $(2).log; rm -f $(2); exit 1; }
endef
