# ============================================================================
# slice_grid.tcl  Power grid of the slice with denser M5 straps
# ============================================================================

source [file join [file dirname [info script]] slice_pdn.tcl]

# ----------------------------------------------------------------------------
# Core straps
# ----------------------------------------------------------------------------
# A second set of M5 straps halves their pitch to 2.7 um. With straps only
# every 5.4 um, a clock buffer near a bank drew its current through 2 um of
# M1 and M2 rail, which alone took about 2.4 mV of the slice's 3.5 mV.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 3.0

# ----------------------------------------------------------------------------
# Ring bank straps
# ----------------------------------------------------------------------------
# Sign-off puts about 8 mW on each bank. Over a bank the core grid leaves
# one or two M5 straps of each supply and 12 via arrays to M6, which dropped
# 4.4 to 6.9 mV at the banks. The bank grid therefore gets M5 straps of its
# own, 1.08 um apart, on the banks' M4 pins and the M6 straps.
add_pdn_stripe -grid ring_banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid ring_banks -layers {M5 M6}
