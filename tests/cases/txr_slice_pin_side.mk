# ============================================================================
# txr_slice_pin_side.mk  Slice settings with the pins on the north edge
# ============================================================================

include $(dir $(DESIGN_CONFIG))/../../flow/txr_slice/config.mk

export SLICE_PIN_EDGE = top
