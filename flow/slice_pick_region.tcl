# ============================================================================
# slice_pick_region.tcl  Region for the pick loop cluster
# ============================================================================

# The pick loop (the registered ready and last-token bits, the round-robin
# mask and the arbiter) closes in one cycle only if its cells stand close
# together. They are found by their module path and held in a square region
# at the middle of the slice, between the ring macro row and the pins. The
# region is sized from the cells' own area at PICK_REGION_DENSITY.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set pattern $::env(PICK_CLUSTER_PATTERN)
set density $::env(PICK_REGION_DENSITY)

set members {}
set area 0.0
foreach inst [$block getInsts] {
  if {[string match $pattern [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
if {[llength $members] == 0} {
  error "pick region: no instance matches $pattern"
}

# Centre of the free core below the macro row
set core [$block getCoreArea]
set floor_y [$core yMin]
set ceiling_y [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set ceiling_y [expr {min($ceiling_y, [[$inst getBBox] yMin])}]
  }
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($floor_y + $ceiling_y) / 2}]

# Square box on the row and site grid
set side [expr {sqrt($area / $density) * $dbu}]
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set half_sites [expr {int(ceil($side / 2 / $site_width))}]
set half_rows  [expr {int(ceil($side / 2 / $row_height))}]
set x0 [expr {($centre_x / $site_width - $half_sites) * $site_width}]
set y0 [expr {($centre_y / $row_height - $half_rows) * $row_height}]
set x1 [expr {$x0 + 2 * $half_sites * $site_width}]
set y1 [expr {$y0 + 2 * $half_rows * $row_height}]

set region [odb::dbRegion_create $block pick_loop]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region pick_loop]
foreach inst $members {
  $group addInst $inst
}

puts [format "pick region: %d cells, %.1f um2, box %.2f %.2f %.2f %.2f um" \
  [llength $members] $area \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
  [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
