# ============================================================================
# top_scan_stitch.tcl  Stitch the top's flops into its scan chains
# ============================================================================

# The RTL already runs top chain k from scan_in[k] through the four chains
# of slice k to scan_out[k]. After the first global placement the top's own
# scan flops are cut into SCAN_CHAIN_COUNT groups of equal count, one beside
# each slice: four columns from west to east, each split into its north and
# south half. Group k is inserted between scan_in[k] and slice k, ordered
# in columns of 5.4 um that snake north and south and move towards the
# slice's scan_in[0] pin, so that the chain leaves the group beside it.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count $::env(SCAN_CHAIN_COUNT)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Slices by index
set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txr_slice" && [regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != $chain_count} {
  error "top scan stitch: [dict size $slices] slices for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Groups of the top's scan flops
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [centre [$inst getBBox]] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set columns [expr {$chain_count / 2}]

set groups [dict create]
set start 0
for {set column 0} {$column < $columns} {incr column} {
  set size [expr {($total * ($column + 1)) / $columns - $start}]
  set members [lsort -integer -index 2 [lrange $flops $start [expr {$start + $size - 1}]]]
  incr start $size
  set half [expr {$size / 2}]
  # Slices 0 to 3 are the north row and 4 to 7 the south row.
  dict set groups [expr {$column + $columns}] [lrange $members 0 [expr {$half - 1}]]
  dict set groups $column [lrange $members $half end]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set column_width [expr {round(5.4 * $dbu)}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s  %-40s %s" chain length first last]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [dict get $slices $chain]
  set slice_in [$slice findITerm "scan_in\[0\]"]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$slice_in eq "NULL" || $scan_in eq "NULL"} {
    error "top scan stitch: chain $chain needs scan_in\[$chain\] and [$slice getName]/scan_in\[0\]"
  }
  if {[$slice_in getNet] ne [$scan_in getNet]} {
    error "top scan stitch: scan_in\[$chain\] does not lead to [$slice getName]/scan_in\[0\]"
  }
  lassign [centre [$slice_in getBBox]] target_x target_y

  # Columns ordered from the far side towards the slice pin, snaking in y
  set members [dict get $groups $chain]
  set keyed {}
  foreach item $members {
    lassign $item inst x y
    set distance [expr {abs($x - $target_x) / $column_width}]
    set along [expr {$distance % 2 == 0 ? -$y : $y}]
    lappend keyed [list [expr {-$distance}] $along $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

  set previous [$scan_in getNet]
  $slice_in disconnect
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $inst]
  }
  $slice_in connect $previous

  puts $report [format "%-6d %8d  %-40s %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "top scan stitch: $total flops in $chain_count chains"
