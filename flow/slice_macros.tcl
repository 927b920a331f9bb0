# ============================================================================
# slice_macros.tcl  Ring macro row of the slice
# ============================================================================

# The four ring banks stand in one row against the north edge of the core,
# in two mirrored pairs. In each pair the west bank is flipped (MY) so that
# its pin edge faces the pin edge of the east bank across a shared channel.
# The pairs sit at the west and east ends of the row, leaving the middle of
# the slice to the queue state and the pick loop.

set channel 12.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left  [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top   [expr {double([$core yMax]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
if {[llength $banks] != 4} {
  error "slice macros: [llength $banks] ring banks found, 4 expected"
}
set banks [lsort -dictionary -index 0 $banks]

set master [[lindex $banks 0 1] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

# The banks' M4 pins land on M4 tracks when the row's y is a multiple of the
# M4 pitch, so the row is rounded down to one and stays inside the core.
# Inner x places are rounded to the site grid, away from the channel.
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set site 0.054
set row_y [expr {floor(($core_top - $height) / $m4_pitch) * $m4_pitch}]
set west_inner [expr {ceil(($core_left + $width + $channel) / $site) * $site}]
set east_inner [expr {floor(($core_right - 2 * $width - $channel) / $site) * $site}]

set places [list \
  [list $core_left                      MY] \
  [list $west_inner                     R0] \
  [list $east_inner                     MY] \
  [list [expr {$core_right - $width}]   R0]]

foreach bank $banks place $places {
  lassign $bank name inst
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
