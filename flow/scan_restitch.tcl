# ============================================================================
# scan_restitch.tcl  Reorder the scan chains by clock leaf after the tree
# ============================================================================

# Each chain keeps its flops, spare flops included, and its two ends: the net
# that fed its first SI and the pin that its last QN fed (scan_out, an output
# buffer or a slice's scan_in[0]). Only the order inside the chain changes.
# The flops are grouped by the leaf net at their CLK pin, and the leaves are
# taken from the latest clock arrival to the earliest, in bands of
# SCAN_RESTITCH_BAND_PS. Inside a band the nearest leaf comes next, and
# inside a leaf the nearest flop, so that a link between leaves launches on
# the later leaf wherever the bands allow.
#
# The hook sources this file inside a proc, so the work runs in procs of
# their own namespace and leaves the hook's variables alone.

namespace eval scan_restitch {
  variable band_ps [expr {[info exists ::env(SCAN_RESTITCH_BAND_PS)] ? $::env(SCAN_RESTITCH_BAND_PS) : 4.0}]
  variable scene [expr {[info exists ::env(SCAN_RESTITCH_SCENE)] ? $::env(SCAN_RESTITCH_SCENE) : "fast"}]
}

proc scan_restitch::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_restitch::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_restitch::is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Middle of the early and late rising arrival at a clock pin, in ps
proc scan_restitch::clock_arrival {inst} {
  variable scene
  set pin [get_pins "[$inst getName]/CLK"]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan restitch: no clock arrival at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2.0}
}

# The scan inputs and chain ends that a net reaches, through repeaters. An
# end behind repeaters is given by the first repeater's input, so that port
# buffers stay.
proc scan_restitch::next_links {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list end $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $term]} { lappend found [list end $iterm] }
    } elseif {$term eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst] && $depth < 16} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach link [next_links $output [expr {$depth + 1}]] {
        if {[lindex $link 0] eq "end"} { set link [list end $iterm] }
        lappend found $link
      }
    }
  }
  return $found
}

# Flops of chain i from scan_in[i], and the pin after its last flop
proc scan_restitch::trace {block chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} { error "scan restitch: no port scan_in\[$chain\]" }
  set net [$scan_in getNet]
  set flops {}
  set start ""
  while 1 {
    set links [next_links $net]
    set flop_links [lsearch -all -inline -index 0 $links flop]
    set end_links [lsearch -all -inline -index 0 $links end]
    if {[llength $flop_links] + [llength $end_links] != 1} {
      error "scan restitch: chain $chain forks or stops at net [$net getName]"
    }
    if {[llength $end_links]} {
      if {![llength $flops]} { error "scan restitch: chain $chain has no flop" }
      return [list $start $flops [lindex $end_links 0 1]]
    }
    set inst [lindex $flop_links 0 1]
    if {$start eq ""} { set start [[$inst findITerm SI] getNet] }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { error "scan restitch: chain $chain stops at [$inst getName]" }
  }
}

# New order of one chain's flops, starting from the point from
proc scan_restitch::order {flops from arrivals} {
  variable band_ps
  set leaves [dict create]
  set leaf_arrival [dict create]
  foreach inst $flops {
    dict lappend leaves [[$inst findITerm CLK] getNet] $inst
  }
  set latest {}
  dict for {net members} $leaves {
    set sum 0.0
    foreach inst $members { set sum [expr {$sum + [dict get $arrivals $inst]}] }
    dict set leaf_arrival $net [expr {$sum / [llength $members]}]
    lappend latest [dict get $leaf_arrival $net]
  }
  set latest [tcl::mathfunc::max {*}$latest]
  set bands [dict create]
  dict for {net arrival} $leaf_arrival {
    dict lappend bands [expr {int(($latest - $arrival) / $band_ps)}] $net
  }

  set order {}
  set here $from
  foreach band [lsort -integer [dict keys $bands]] {
    set open [dict get $bands $band]
    while {[llength $open]} {
      # Nearest leaf of the band, by its nearest flop
      set best ""
      set best_distance 0
      foreach net $open {
        foreach inst [dict get $leaves $net] {
          set d [distance $here [centre $inst]]
          if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
          }
        }
      }
      set open [lsearch -all -inline -not -exact $open $best]

      # Nearest flop next, through the leaf
      set left [dict get $leaves $best]
      while {[llength $left]} {
        set next ""
        set next_distance 0
        foreach inst $left {
          set d [distance $here [centre $inst]]
          if {$next eq "" || $d < $next_distance} {
            set next $inst
            set next_distance $d
          }
        }
        lappend order $next
        set here [centre $next]
        set left [lsearch -all -inline -not -exact $left $next]
      }
    }
  }
  return $order
}

# Links, links inside one leaf, later to earlier and earlier to later leaf,
# and the Manhattan length in um from the chain's start to its end pin
proc scan_restitch::measure {chains arrivals dbu} {
  set counts [dict create links 0 same 0 later 0 earlier 0 length 0.0]
  foreach chain $chains {
    lassign $chain start flops end_pin
    set here [start_point $start [lindex $flops 0]]
    set previous ""
    foreach inst $flops {
      set at [centre $inst]
      dict set counts length [expr {[dict get $counts length] + [distance $here $at]}]
      if {$previous ne ""} {
        dict incr counts links
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          dict incr counts same
        } elseif {[dict get $arrivals $previous] >= [dict get $arrivals $inst]} {
          dict incr counts later
        } else {
          dict incr counts earlier
        }
      }
      set previous $inst
      set here $at
    }
    dict set counts length [expr {[dict get $counts length] + [distance $here [pin_point $end_pin]]}]
  }
  dict set counts length [expr {[dict get $counts length] / $dbu}]
  return $counts
}

proc scan_restitch::pin_point {pin} {
  if {[string match *dbBTerm* $pin]} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lrange [$pin getAvgXY] 1 2
}

# Where the chain enters: the driver of its start net, or its port
proc scan_restitch::start_point {net first} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  foreach bterm [$net getBTerms] { return [pin_point $bterm] }
  centre $first
}

# Repeaters left with no load after the move, and their nets, upward
proc scan_restitch::prune {net} {
  set removed 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} break
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr sinks }
    }
    if {$sinks} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![is_repeater $inst] || [$inst isDoNotTouch]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

proc scan_restitch::run {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  set chains {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    lappend chains [trace $block $chain]
  }
  if {[llength $chains] != $::env(SCAN_CHAIN_COUNT)} {
    error "scan restitch: [llength $chains] chains, SCAN_CHAIN_COUNT is $::env(SCAN_CHAIN_COUNT)"
  }

  set arrivals [dict create]
  foreach chain $chains {
    foreach inst [lindex $chain 1] { dict set arrivals $inst [clock_arrival $inst] }
  }
  set before [measure $chains $arrivals $dbu]

  # New order, then the SI pins and the end pin moved onto it
  set stitched {}
  set old_nets {}
  foreach chain $chains {
    lassign $chain start flops end_pin

    # The last flop stays last, so the chain's end keeps its net. A repeater
    # between the last QN and the end may also drive functional loads.
    set last [lindex $flops end]
    set order [order [lrange $flops 0 end-1] [start_point $start [lindex $flops 0]] $arrivals]
    lappend order $last
    set previous $start
    foreach inst $order {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    lappend stitched [list $start $order $end_pin]
  }
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { incr removed [prune $net] }
  }

  # The chains are traced again and must hold the same flops in the new order.
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [trace $block $chain] start flops end_pin
    if {$flops ne [lindex $stitched $chain 1]} {
      error "scan restitch: chain $chain does not trace as stitched"
    }
  }
  set after [measure $stitched $arrivals $dbu]

  # Stitch report, as the stitch scripts write it
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report [format "%-6s %8s  %-40s %s" chain length first last]
  for {set chain 0} {$chain < [llength $stitched]} {incr chain} {
    set order [lindex $stitched $chain 1]
    puts $report [format "%-6d %8d  %-40s %s" $chain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $report

  puts "scan restitch: [llength $chains] chains, band $::scan_restitch::band_ps ps, $removed repeaters left without a load removed"
  puts [format "scan restitch: %-7s %6s %8s %8s %8s %10s" "" links "one leaf" later earlier "length um"]
  foreach {label counts} [list before $before after $after] {
    puts [format "scan restitch: %-7s %6d %8d %8d %8d %10.1f" $label \
      {*}[lmap key {links same later earlier length} { dict get $counts $key }]]
  }
}

scan_restitch::run
