# ============================================================================
# spare_islands.tcl  Spare cell islands beside the units late changes touch
# ============================================================================

# Runs after global placement, before detailed placement and the clock tree.
# SPARE_ISLANDS lists unit:count:clock:pattern[,pattern]. The cells of each
# unit are found by instance name and cut into as many groups as the unit
# has islands, along its longer side. Each island is fixed on the free legal
# sites nearest the centre of its group, outside every placement region.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

set island_cells {
  tielo TIELOx1_ASAP7_75t_L
  flop0 SDFHx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  inv0  INVx1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}

# Gates whose inputs are tied high; every other input is tied low
set high_roles {nand2 and2 aoi22}

# ----------------------------------------------------------------------------
# Nets the islands join
# ----------------------------------------------------------------------------
# core_clk enters the slice at its port clk
set clock_nets [dict create]
set clock_port_name [expr {[info exists ::env(SPARE_CLOCK_PORT)] ? $::env(SPARE_CLOCK_PORT) : "core_clk"}]
set clock_port [$block findBTerm $clock_port_name]
if {$clock_port eq "NULL"} { error "spare islands: no clock port $clock_port_name" }
dict set clock_nets core_clk [$clock_port getNet]
if {[info exists ::env(CSR_CLOCK_GATE)]} {
  set gate [$block findInst $::env(CSR_CLOCK_GATE)]
  if {$gate eq "NULL"} { error "spare islands: no csr_clk gate $::env(CSR_CLOCK_GATE)" }
  dict set clock_nets csr_clk [[$gate findITerm GCLK] getNet]
}

set scan_enable_net NULL
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    if {$scan_enable_net ne "NULL"} break
  }
}
if {$scan_enable_net eq "NULL"} { error "spare islands: no scan flop with a scan enable" }

# ----------------------------------------------------------------------------
# Occupied spans of every row
# ----------------------------------------------------------------------------
# Fixed cells, blocks, placement blockages and the boxes of placement
# regions are obstacles. The rows already stop at the blocks' halos. Standard cells are not, since detailed
# placement legalizes them around the fixed islands.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set obstacles {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || $status in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Rows by band of row height, so that each obstacle looks at its own rows
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set bands [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend bands [expr {[lindex $rows $index 2] / $row_height}] $index
}

set occupied [dict create]
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  for {set band [expr {$y0 / $row_height - 1}]} {$band <= $y1 / $row_height} {incr band} {
    if {![dict exists $bands $band]} continue
    foreach index [dict get $bands $band] {
      lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
      if {$y0 < $ry1 && $y1 > $ry0 && $x0 < $rx1 && $x1 > $rx0} {
        dict lappend occupied $index [list $x0 $x1]
      }
    }
  }
}

# Leftmost legal x of a span of width in row index nearest target_x, or {}
proc free_position {rows occupied index width target_x} {
  lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
  set site [[$row getSite] getWidth]
  set spans {}
  if {[dict exists $occupied $index]} {
    set spans [lsort -integer -index 0 [dict get $occupied $index]]
  }
  set gaps {}
  set start $rx0
  foreach span $spans {
    lassign $span x0 x1
    if {$x0 > $start} { lappend gaps [list $start $x0] }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $rx1} { lappend gaps [list $start $rx1] }

  set best {}
  set best_distance {}
  foreach gap $gaps {
    lassign $gap g0 g1
    set low [expr {$rx0 + int(ceil(double($g0 - $rx0) / $site)) * $site}]
    set high [expr {$rx0 + int(floor(double($g1 - $width - $rx0) / $site)) * $site}]
    if {$high < $low} continue
    set x [expr {$rx0 + round(double($target_x - $width / 2 - $rx0) / $site) * $site}]
    set x [expr {min(max($x, $low), $high)}]
    set distance [expr {abs($x + $width / 2 - $target_x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $x
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Units and island targets
# ----------------------------------------------------------------------------
set island_width 0
foreach {role master_name} $island_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spare islands: no cell $master_name" }
  dict set masters $role $master
  incr island_width [$master getWidth]
}

set islands {}
foreach entry $::env(SPARE_ISLANDS) {
  lassign [split $entry :] unit count clock patterns
  if {![dict exists $clock_nets $clock]} { error "spare islands: unit $unit needs clock $clock" }
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [[$inst getMaster] isBlock]} continue
    foreach pattern [split $patterns ,] {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend members [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {[llength $members] < $count} {
    error "spare islands: unit $unit ($patterns) has [llength $members] cells for $count islands"
  }

  set xs [lmap member $members { lindex $member 0 }]
  set ys [lmap member $members { lindex $member 1 }]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set members [lsort -integer -index $axis $members]

  set start 0
  for {set number 0} {$number < $count} {incr number} {
    set size [expr {([llength $members] * ($number + 1)) / $count - $start}]
    set group [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set sum_x 0.0
    set sum_y 0.0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend islands [list $unit $number $clock \
      [expr {round($sum_x / $size)}] [expr {round($sum_y / $size)}] [llength $members]]
  }
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/spare_islands.txt w]
puts $report [format "%-8s %6s %-8s %9s %9s %10s %10s" unit island clock x y target_x target_y]
set spare_flops {}

foreach island $islands {
  lassign $island unit number clock target_x target_y unit_cells
  set prefix spare_${unit}_${number}

  # Nearest free span, row by row outwards
  set best {}
  set best_cost {}
  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
    lappend order [list $index [expr {abs(($ry0 + $ry1) / 2 - $target_y)}]]
  }
  set order [lsort -integer -index 1 $order]
  foreach candidate $order {
    lassign $candidate index row_distance
    if {$best ne "" && $row_distance >= $best_cost} break
    set x [free_position $rows $occupied $index $island_width $target_x]
    if {$x eq ""} continue
    set cost [expr {$row_distance + abs($x + $island_width / 2 - $target_x)}]
    if {$best eq "" || $cost < $best_cost} {
      set best [list $index $x]
      set best_cost $cost
    }
  }
  if {$best eq ""} { error "spare islands: no free span for $prefix" }
  lassign $best index x
  lassign [lindex $rows $index] row rx0 ry0 rx1 ry1
  dict lappend occupied $index [list $x [expr {$x + $island_width}]]

  # Cells side by side
  set cells [dict create]
  set cell_x $x
  foreach {role master_name} $island_cells {
    set master [dict get $masters $role]
    set inst [odb::dbInst_create $block $master ${prefix}_$role]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x $ry0
    $inst setPlacementStatus FIRM
    dict set cells $role $inst
    incr cell_x [$master getWidth]
  }

  # Ties
  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $cells tielo] findITerm L] connect $low
  [[dict get $cells tiehi] findITerm H] connect $high

  dict for {role inst} $cells {
    if {$role in {tielo tiehi}} continue
    if {[string match flop* $role]} {
      [$inst findITerm D] connect $low
      [$inst findITerm SE] connect $scan_enable_net
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      lappend spare_flops $inst
      continue
    }
    set tie [expr {$role in $high_roles ? $high : $low}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
    $inst setDoNotTouch 1
  }
  [dict get $cells tielo] setDoNotTouch 1
  [dict get $cells tiehi] setDoNotTouch 1

  puts $report [format "%-8s %6d %-8s %9.3f %9.3f %10.3f %10.3f" $unit $number $clock \
    [microns $x] [microns $ry0] [microns $target_x] [microns $target_y]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each spare flop is put into the chain after the nearest scan flop of the
# design, between that flop and its successor in the chain.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend chain_flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

proc chain_successor {net} {
  set next {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} { lappend next $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend next $bterm }
  }
  return $next
}

foreach spare $spare_flops {
  set box [$spare getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked [lsort -integer -index 0 [lmap entry $chain_flops {
    list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
  }]]
  set placed 0
  foreach entry $ranked {
    set flop [lindex $entry 1]
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} continue
    set next [chain_successor $link]
    if {[llength $next] != 1} continue
    set successor [lindex $next 0]
    set spare_out [odb::dbNet_create $block "scan_link_[$spare getName]"]
    [$spare findITerm QN] connect $spare_out
    [$spare findITerm SI] connect $link
    $successor disconnect
    $successor connect $spare_out
    puts $report "chain: [$spare getName] after [$flop getName]"
    set placed 1
    break
  }
  if {!$placed} { error "spare islands: no chain link for [$spare getName]" }
}

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------
# The chains are walked again from each scan_in port, up to scan_out or to a
# block's scan input, and the stitch report is written anew with the spare
# flops counted, so that the scan shift check holds the chains to it.
# Port and hold buffers on a chain link are passed through.
proc chain_successors_through_buffers {net depth} {
  set next [chain_successor $net]
  if {$depth == 0} { return $next }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend next {*}[chain_successors_through_buffers $output [expr {$depth - 1}]]
    }
  }
  return $next
}

set stitch [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stitch [format "%-6s %8s  %-40s %s" chain length first last]
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set members {}
  while 1 {
    set next [chain_successors_through_buffers $net 16]
    if {[llength $next] != 1} {
      error "spare islands: chain $chain forks or stops at net [$net getName]"
    }
    set successor [lindex $next 0]
    if {[string match *dbBTerm* $successor]} break
    set inst [$successor getInst]
    if {[[$inst getMaster] isBlock]} break
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  puts $stitch [format "%-6d %8d  %-40s %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}
close $stitch

global_connect
close $report
puts "spare islands: [llength $islands] islands, [expr {[llength $islands] * [llength $island_cells] / 2}] cells"
