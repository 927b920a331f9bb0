# ============================================================================
# top_macros.tcl  Slice rows of the top
# ============================================================================

# Eight slices in two rows of four around the horizontal spine. Slices 0 to 3
# form the north row, placed R0 with their pins on their south edge, and
# slices 4 to 7 the south row, placed MX with their pins on their north
# edge, so every slice faces the spine. Slice k of each row is k-th from the
# west. The margin and the channel are derived in the floorplan record.

set margin  5.4
set channel 10.8

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txr_slice"} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "top macros: no slice index in [$inst getName]"
    }
    lappend slices [list $index $inst]
  }
}
if {[llength $slices] != 8} {
  error "top macros: [llength $slices] slices found, 8 expected"
}

set master [[lindex $slices 0 1] getMaster]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

foreach item [lsort -integer -index 0 $slices] {
  lassign $item index inst
  set column [expr {$index % 4}]
  set x [expr {$margin + $column * ($width + $channel)}]
  if {$index < 4} {
    set y [expr {$die_top - $margin - $height}]
    set orientation R0
  } else {
    set y $margin
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
