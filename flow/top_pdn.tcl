# ============================================================================
# top_pdn.tcl  Power grid of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The spine's cells get the slice's rails and M5/M6 straps. Upright M7
# straps run over the whole die and drop onto the slices' M6 supply pins,
# a pair every 2.7 um. Sign-off feeds a slice's current into the middle of
# each supply pin, so the offset puts a strap of either rail within 1.03 um
# of the middle of all four slice columns.
# M8 and M9 form the mesh that the bumps feed. M8 alternates the rails at a
# 3.2 um pitch, 2 um wide and 1.2 um apart, the densest that the deck's
# spacing of wide metal allows. All M8 straps come from one stripe command,
# because pdngen drops a strap of a later command that stands between two
# straps of an earlier one: interleaved sets over the slice rows kept only
# one rail's straps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 2.7  -offset 0.862
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 4.0

# The M9 straps lie under the bumps: four of each rail under every column
# of its 16 um pads, 4.67 um apart and centred on the pad, so that the
# outer two lie 7 um from the pad centre on either side. VDD columns stand at
# 25 um + 50 um k from the die's west edge and VSS columns 25 um further
# east. M8 and M9 straps are 2 um wide, the deck's largest width. Offsets
# count from the core's edge to the strap centre. pdngen drops a strap that
# stands within about 4 um of another of its rail.
foreach {net column} {VDD 25.0 VSS 50.0} {
  foreach side {-7.0 -2.333 2.333 7.0} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 50.0 \
      -offset [expr {$column + $side - $core_x}] -nets $net
  }
}

# The deck wants V6 cuts 45 nm apart and V8 cuts wider than pdngen's default.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
define_pdn_grid -name slices -voltage_domains CORE -macro -cells txr_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
