# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by location
# ============================================================================

# Runs after the first global placement, when every flop has a place. The
# scan flops are cut into SCAN_CHAIN_COUNT vertical strips of equal count,
# strip i becoming chain i. Each chain climbs the west half of its strip and
# comes back down the east half, snaking along bands of rows, so that it
# starts and ends near the south edge where scan_in[i] and scan_out[i] sit.

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set dbu [$block getDefUnits]

proc location_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders {inst x y} items along bands of rows, up or down, snaking in x.
proc snake_order {items band upward} {
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set row_band [expr {int($y / $band)}]
    set along [expr {$row_band % 2 == 0 ? $x : -$x}]
    lappend keyed [list [expr {$upward ? $row_band : -$row_band}] $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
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

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [location_of $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $chain_count} {
  error "scan stitch: $total scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Bands of ten rows
set band [expr {round(10 * 0.27 * $dbu)}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %8s  %-40s %s" chain length first last]

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $chain_count - $start}]
  set strip [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set middle [lindex $strip [expr {$length / 2}] 1]
  set west {}
  set east {}
  foreach item $strip {
    if {[lindex $item 1] < $middle} { lappend west $item } else { lappend east $item }
  }
  set order [concat [snake_order $west $band 1] [snake_order $east $band 0]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }

  set previous [$scan_in getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low until the chain exists. Move the port onto the
  # last flop and remove the tie cell if it drives nothing else.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks == 0} {
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }

  puts $report [format "%-6d %8d  %-40s %s" $chain $length \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "scan stitch: $total flops in $chain_count chains"
