# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets of a placed level
# ============================================================================

# Holds the placed database of one level, and the layout settings it was
# built with, to the floorplan and scan targets of the specification. Every
# fault is listed, and the script ends in an error if there is one.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)

set project [file dirname [file dirname [file normalize [info script]]]]
set specification $project/doc/specification.rst
if {[info exists ::env(CHECK_SPECIFICATION)] && $::env(CHECK_SPECIFICATION) ne ""} {
  set specification [file normalize $::env(CHECK_SPECIFICATION)]
}

# A bad input of the tests is an edit of the database in memory, made here
if {[info exists ::env(CHECK_EDIT_TCL)] && $::env(CHECK_EDIT_TCL) ne ""} {
  puts "check_floorplan: editing the database with $::env(CHECK_EDIT_TCL)"
  source $::env(CHECK_EDIT_TCL)
}

set level $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}
set notes {}

proc um {value} { expr {double($value) / $::dbu} }
proc fault {text} { lappend ::faults $text }
proc note {text} { lappend ::notes $text }

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set targets {
  txr_slice {
    spare_level slice
    clock_port clk
    start_utilization {52.0 56.0}
    placed_utilization_max 72.0
    macro_count 4
    pin_channel_min 10.0
    pin_edge bottom
    chains 4
    routing {M2 M6}
  }
  txr_top {
    spare_level top
    clock_port core_clk
    csr_clock_gate u_csr_clock_gate.u_icg
    slice_count 8
    slice_channel_max 12.0
    chains 8
    routing {M2 M7}
  }
}
if {![dict exists $targets $level]} {
  error "check_floorplan: no targets for $level"
}
set target [dict get $targets $level]

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]

# Edge of the die on which a terminal lies, from its pin shapes
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_supply {bterm} {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND}}
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
lassign [dict get $target routing] lowest highest
if {$::env(MIN_ROUTING_LAYER) ne $lowest || $::env(MAX_ROUTING_LAYER) ne $highest} {
  fault "routing layers are $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), target $lowest-$highest"
}
set tech [ord::get_db_tech]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $highest_level} {
        fault "pin [$bterm getName] is on [$layer getName], above $highest"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in[i] along SI and QN to scan_out[i],
# through the buffers and inverters that placement and repair put on the
# way. A hardened block on the way is entered at its scan_in pin and left at
# the scan_out pin of the same index, and its own chain counts as one link.
# Spare flops are counted apart from the balance, since each one joins the
# chain that passes nearest to its island.
proc next_links {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set term [[$iterm getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $term -> index]} {
      lappend found [list block $inst $index]
    } elseif {$term eq "SI"} {
      lappend found [list flop $inst {}]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 32} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_links [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# The net that reaches a port, through buffers and inverters ahead of it
proc port_reached {net port {depth 0}} {
  if {[$port getNet] eq $net} { return 1 }
  if {$depth >= 32} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
          [port_reached [$output getNet] $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set chain_count [dict get $target chains]
if {$::env(SCAN_CHAIN_COUNT) != $chain_count} {
  fault "SCAN_CHAIN_COUNT is $::env(SCAN_CHAIN_COUNT), target $chain_count"
}
set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fault "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set spares 0
  set last ""
  set ended 0
  while {1} {
    set links [next_links $net]
    if {[llength $links] == 0 && [port_reached $net $scan_out]} { set ended 1; break }
    if {[llength $links] != 1} {
      fault "chain $chain splits or stops after [expr {$last eq "" ? "scan_in" : $last}] ([llength $links] next links)"
      break
    }
    lassign [lindex $links 0] kind inst index
    if {[dict exists $on_chain [$inst getName],$index]} {
      fault "chain $chain runs into [$inst getName] a second time"
      break
    }
    dict set on_chain [$inst getName],$index $chain
    set last [$inst getName]
    if {$kind eq "block"} {
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[string match spare_* $last]} { incr spares } else { incr length }
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      fault "chain $chain stops at $last"
      break
    }
  }
  if {!$ended} continue
  lappend lengths $length
  if {[regexp {(^|\.)stage1_q} $last]} {
    fault "chain $chain ends on the synchronizer first stage $last"
  }
  note "chain $chain: $length flops of this level and $spares spare flops, last $last"
}
if {[llength $lengths] == $chain_count} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    fault "chains are not balanced: lengths $lengths"
  }
}

# Every scan flop is on a chain, and no first synchronizer stage is a scan flop
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain $name,]} {
    fault "scan flop $name is on no chain"
  }
  if {[regexp {(^|\.)stage1_q} $name] && [string match SDF* $master]} {
    fault "synchronizer first stage $name is a scan flop"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
set spare_roles {
  flop0 SDFH  flop1 SDFH  nand2 NAND2  nor2 NOR2   and2 AND2   or2 OR2  inv0 INV
  inv1  INV   buf   BUF   aoi22 AOI22  oai22 OAI22 tiehi TIEHI tielo TIELO
}

# Islands of this level from the specification's spare table
set spare_level [dict get $target spare_level]
set spare_table [dict create]
if {![file readable $specification]} {
  fault "no specification at $specification, so the spare islands have no target"
} else {
  set channel [open $specification r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(slice|top)\s+(\w+)\s+.*\s+(core_clk|csr_clk)\s+(\d+)\s*$} $line -> row_level unit clock count]
        && $row_level eq $spare_level} {
      dict set spare_table $unit [list $clock $count]
    }
  }
  close $channel
  if {[dict size $spare_table] == 0} {
    fault "the spare table of $specification has no rows for the $spare_level level"
  }
}

# Islands in the database, by instance name
set islands [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\w+)_([0-9]+)_([a-z0-9]+)$} $name -> unit number role] ||
      ![dict exists $spare_roles $role]} {
    fault "spare cell $name does not follow spare_<unit>_<n>_<role>"
    continue
  }
  if {![string match [dict get $spare_roles $role]* [[$inst getMaster] getName]]} {
    fault "spare cell $name is a [[$inst getMaster] getName]"
  }
  dict lappend islands $unit,$number $role
  if {[string match flop* $role]} { lappend spare_flops [list $inst $unit $number] }
}

set unit_islands [dict create]
dict for {island roles} $islands {
  lassign [split $island ,] unit number
  dict incr unit_islands $unit
  set missing {}
  foreach role [dict keys $spare_roles] {
    if {$role ni $roles} { lappend missing $role }
  }
  if {[llength $missing]} {
    fault "spare island ${unit}_$number lacks its [join $missing {, }]"
  }
}
dict for {unit row} $spare_table {
  set found [expr {[dict exists $unit_islands $unit] ? [dict get $unit_islands $unit] : 0}]
  if {$found != [lindex $row 1]} {
    fault "spare unit $unit has $found islands, target [lindex $row 1]"
  }
}
dict for {unit found} $unit_islands {
  if {![dict exists $spare_table $unit]} {
    fault "spare unit $unit is not in the spare table of the $spare_level level"
  }
}
note "[dict size $islands] spare islands, [llength $spare_flops] spare flops"

# Driver of a net through buffers and inverters, and through clock gates at
# their clock pin. Gives the input port reached, the gates passed, the
# number of inversions and, where the walk stops elsewhere, the reason.
proc trace_back {net} {
  set gates {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "" $gates $inversions "an open pin"] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gates $inversions ""] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list "" $gates $inversions "net [$net getName] without a driver"] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return [list "" $gates $inversions "[$inst getName] ($master)"]
    }
    if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq ""} { return [list "" $gates $inversions "[$inst getName] without an input"] }
    set net [$input getNet]
  }
  return [list "" $gates $inversions "a path of more than 64 stages"]
}

set clock_port [dict get $target clock_port]
set csr_gate [expr {[dict exists $target csr_clock_gate] ? [dict get $target csr_clock_gate] : ""}]
foreach spare $spare_flops {
  lassign $spare inst unit number
  set name [$inst getName]

  # Clock: an ungated leaf of core_clk, or of csr_clk behind its own gate
  if {[dict exists $spare_table $unit]} {
    set clock [lindex [dict get $spare_table $unit] 0]
    set gates_wanted [expr {$clock eq "csr_clk" ? [list $csr_gate] : {}}]
    lassign [trace_back [[$inst findITerm CLK] getNet]] port gates inversions stop
    if {$stop ne ""} {
      fault "spare flop $name: its clock stops at $stop"
    } elseif {$port ne $clock_port || $inversions % 2} {
      fault "spare flop $name: its clock comes from [expr {$inversions % 2 ? "an inverted " : ""}]$port, target $clock_port"
    } elseif {$gates ne $gates_wanted} {
      set passed [expr {[llength $gates] ? [join $gates {, }] : "none"}]
      set wanted [expr {[llength $gates_wanted] ? [join $gates_wanted {, }] : "none"}]
      fault "spare flop $name on $clock passes clock gates $passed, target $wanted"
    }
  }

  # Scan: on a chain, data tied low by its own island, shift enable on scan_en
  if {![dict exists $on_chain $name,]} {
    fault "spare flop $name is on no scan chain"
  }
  set data [[$inst findITerm D] getNet]
  set tie_low spare_${unit}_${number}_tielo
  set tied 0
  if {$data ne "NULL"} {
    foreach iterm [$data getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $tie_low &&
          [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    fault "spare flop $name: D is not tied low by $tie_low"
  }
  lassign [trace_back [[$inst findITerm SE] getNet]] port gates inversions stop
  if {$stop ne ""} {
    fault "spare flop $name: its SE stops at $stop, not at scan_en"
  } elseif {$port ne "scan_en" || $inversions % 2 || [llength $gates]} {
    fault "spare flop $name: its SE is not on scan_en"
  }
}

# ----------------------------------------------------------------------------
# Slice floorplan
# ----------------------------------------------------------------------------
proc check_slice {} {
  global target block core dbu die_width

  # Starting utilization, as the flow measured it at the floorplan
  set metrics_file $::env(LOG_DIR)/2_1_floorplan.json
  set channel [open $metrics_file r]
  set text [read $channel]
  close $channel
  if {![regexp {"floorplan__design__instance__utilization":\s*([0-9.eE+-]+)} $text -> start]} {
    fault "no starting utilization in $metrics_file"
  } else {
    set start [expr {100.0 * $start}]
    lassign [dict get $target start_utilization] low high
    if {$start < $low || $start > $high} {
      fault [format "starting utilization %.1f%%, target %.0f%% to %.0f%%" $start $low $high]
    }
    note [format "starting utilization %.1f%%" $start]
  }

  # Placed utilization: cells, taps and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
  set placed [expr {100.0 * $area / $core_area}]
  if {$placed > [dict get $target placed_utilization_max]} {
    fault [format "placed utilization %.1f%% over %.0f%%" $placed [dict get $target placed_utilization_max]]
  }
  note [format "placed utilization %.1f%%" $placed]

  # Macros: one row against the north edge, orientation by pin edge, and a
  # channel of the least width between facing pin edges
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lmap item [lsort -integer -index 0 $macros] { lindex $item 1 }]
  if {[llength $macros] != [dict get $target macro_count]} {
    fault "[llength $macros] macros, target [dict get $target macro_count]"
  }
  set row_height [expr {round(0.27 * $dbu)}]
  foreach inst $macros {
    if {[$core yMax] - [[$inst getBBox] yMax] >= $row_height} {
      fault "macro [$inst getName] is not against the north edge of the core"
    }
    if {[[$inst getBBox] yMin] != [[[lindex $macros 0] getBBox] yMin]} {
      fault "macro [$inst getName] is out of the row"
    }
  }
  set pin_sides [lmap inst $macros { macro_pin_side $inst }]
  for {set i 0} {$i < [llength $macros] - 1} {incr i} {
    set west [lindex $macros $i]
    set east [lindex $macros [expr {$i + 1}]]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set facing [expr {[lindex $pin_sides $i] eq "east" || [lindex $pin_sides [expr {$i + 1}]] eq "west"}]
    if {$facing && $gap < [dict get $target pin_channel_min]} {
      fault [format "channel of %.2f um at the pins of %s and %s, target %.0f um" \
        $gap [$west getName] [$east getName] [dict get $target pin_channel_min]]
    }
    if {$i % 2 == 0 && !([lindex $pin_sides $i] eq "east" && [lindex $pin_sides [expr {$i + 1}]] eq "west")} {
      fault "macros [$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) are no mirrored pair facing one channel"
    }
    if {$facing} { note [format "pin channel %.2f um between %s and %s" $gap [$west getName] [$east getName]] }
  }

  # Pins: every signal pin on the spine edge, the clock at its middle
  set edge [dict get $target pin_edge]
  if {$::env(SLICE_PIN_EDGE) ne $edge} {
    fault "SLICE_PIN_EDGE is $::env(SLICE_PIN_EDGE), target $edge"
  }
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} continue
    set side [pin_edge $bterm]
    if {$side ne $edge} {
      fault "pin [$bterm getName] is on the $side edge, target $edge"
    }
  }
  lassign [pin_centre [$block findBTerm clk]] clock_x
  if {abs($clock_x - $die_width / 2) > 1.0} {
    fault [format "clock pin at x = %.2f um, target the middle %.2f um" $clock_x [expr {$die_width / 2}]]
  }
}

# Edge of a macro that holds its signal pins, after its orientation
proc macro_pin_side {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  expr {$west >= $east ? "west" : "east"}
}

# ----------------------------------------------------------------------------
# Top floorplan
# ----------------------------------------------------------------------------
proc check_top {} {
  global target block core dbu die_width die_height

  # Slices: two rows of four facing the spine, with narrow channels
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "txr_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != [dict get $target slice_count]} {
    fault "[llength $slices] slices, target [dict get $target slice_count]"
    return
  }
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set rows {north {} south {}}
  foreach inst $slices {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle_y ? "north" : "south"}]
    dict lappend rows $row [list [$box xMin] $inst]
    set wanted [expr {$row eq "north" ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      fault "slice [$inst getName] in the $row row is [$inst getOrient], target $wanted"
    }
  }
  dict for {row members} $rows {
    if {[llength $members] != 4} {
      fault "the $row row holds [llength $members] slices, target 4"
      continue
    }
    set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
    for {set i 0} {$i < 3} {incr i} {
      set gap [um [expr {[[[lindex $members [expr {$i + 1}]] getBBox] xMin] - [[[lindex $members $i] getBBox] xMax]}]]
      if {$gap > [dict get $target slice_channel_max] || $gap < 0} {
        fault [format "channel of %.2f um between slices in the %s row, target at most %.0f um" \
          $gap $row [dict get $target slice_channel_max]]
      }
    }
  }

  # Spine: the band between the two rows
  set spine_low 0
  set spine_high 0
  foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] > $middle_y} {
      set spine_high [expr {$spine_high == 0 ? [$box yMin] : min($spine_high, [$box yMin])}]
    } else {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    }
  }
  set third [expr {$die_width / 3}]

  # Pins by interface
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} continue
    set name [$bterm getName]
    set side [pin_edge $bterm]
    lassign [pin_centre $bterm] x y
    switch -glob -- $name {
      core_clk - core_rst_n - csr_rst_n {
        if {!($side in {left bottom} && $x < 20.0 && $y < 20.0)} {
          fault [format "pin %s at %.1f %.1f, target the southwest corner" $name $x $y]
        }
      }
      cpl_* - inv_* {
        if {$side ne "left" || $y < [um $spine_low] || $y > [um $spine_high]} {
          fault [format "pin %s on the %s edge at y = %.1f, target the west edge at spine height" $name $side $y]
        }
      }
      miss_* - refetch* {
        if {$side ne "bottom" || abs($x - $die_width / 2) > $third / 2} {
          fault [format "pin %s on the %s edge at x = %.1f, target the south edge at the middle" $name $side $x]
        }
      }
      axil_* - csr_phase {
        if {$side ne "top" || abs($x - $die_width / 2) > $third / 2} {
          fault [format "pin %s on the %s edge at x = %.1f, target the north edge at the middle" $name $side $x]
        }
      }
      scan_* {
        if {$side ne "right"} {
          fault "pin $name on the $side edge, target the east edge"
        }
      }
      default {
        fault "pin $name has no target side"
      }
    }
  }
  note [format "die %.2f x %.2f um, spine %.2f um high" $die_width $die_height [um [expr {$spine_high - $spine_low}]]]
}

if {$level eq "txr_slice"} { check_slice } else { check_top }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach text $notes { puts "note: $text" }
foreach text [lrange $faults 0 39] { puts "FAIL: $text" }
if {[llength $faults] > 40} { puts "FAIL: and [expr {[llength $faults] - 40}] more" }
if {[llength $faults]} {
  error "check_floorplan: [llength $faults] faults in $level"
}
puts "check_floorplan: $level meets its floorplan and scan targets"
