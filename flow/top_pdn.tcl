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
# straps run over the whole die and drop onto the slices' M6 supply pins.
# M8 and M9 form the mesh that the bumps feed. The macro rows lie in bands
# along the north and south edges, where the ring banks of the slices
# stand, and M8 is twice as dense there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.576 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0

# Denser M8 over the macro rows: the far 40% of each slice, where its ring
# banks stand, gets straps midway between those of the base mesh.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txr_slice"} continue
  set box [$inst getBBox]
  set low  [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  set band [expr {0.4 * ($high - $low)}]
  if {[$inst getOrient] eq "R0"} {
    dict set macro_bands north [list [expr {$high - $band}] $high]
  } else {
    dict set macro_bands south [list $low [expr {$low + $band}]]
  }
}
dict for {side band} $macro_bands {
  lassign $band low high
  set first [expr {4.0 + 10.8 + 21.6 * ceil(($low - $core_y - 14.8) / 21.6)}]
  set count [expr {int(floor(($high - $core_y - $first) / 21.6)) + 1}]
  if {$count > 0} {
    add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 \
      -offset $first -number_of_straps $count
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
