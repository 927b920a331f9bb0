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
# M8 and M9 form the mesh that the bumps feed, densest over the two rows of
# slices.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 2.7  -offset 0.862
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 1.2   -pitch 19.2 -offset 4.0

# The M9 straps lie under the bumps: two of each rail under every column of
# its 16 um pads, 6 um west and 2 um east of the pad centre. VDD columns
# stand at 25 um + 50 um k from the die's west edge and VSS columns 25 um
# further east. M8 and M9 straps are 2 um wide, the deck's largest width.
# Offsets count from the core's edge to the strap centre. pdngen drops a
# strap that stands within about 4 um of another of its rail, so a third
# and fourth strap under a pad would need centres 4.67 um apart.
foreach {net column} {VDD 25.0 VSS 50.0} {
  foreach side {-6.0 2.0} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 50.0 \
      -offset [expr {$column + $side - $core_x}] -nets $net
  }
}

# Denser M8 over the slice rows: two more sets of pairs between those of the
# base mesh bring the pitch there to 6.4 um, near the densest that the
# deck's 1 um spacing of wide metal allows. The spine keeps 19.2 um, since
# its cells draw little and have their own M5 and M6 straps.
set row_bands [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txr_slice"} continue
  set box [$inst getBBox]
  set low  [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  set side [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  dict set row_bands $side [list $low $high]
}
dict for {side band} $row_bands {
  lassign $band low high
  foreach shift {6.4 12.8} {
    set first [expr {4.0 + $shift + 19.2 * ceil(($low - $core_y - 4.0 - $shift) / 19.2)}]
    set count [expr {int(floor(($high - $core_y - $first) / 19.2)) + 1}]
    if {$count > 0} {
      add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 19.2 \
        -offset $first -number_of_straps $count
    }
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
