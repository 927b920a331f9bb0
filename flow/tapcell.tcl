# ============================================================================
# tapcell.tcl  Well taps and end caps of either level
# ============================================================================

# ASAP7 wants every cell within 30 um of a tap along both of its wells.
# Taps 25 um apart in every row keep each site within 12.5 um of a tap in
# its own row. Each row piece also gets a tap cell as end cap at both ends,
# so the short rows in the bank channels and beside the slices have their
# taps too. Rows stop MACRO_ROWS_HALO_X and _Y short of every macro.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
