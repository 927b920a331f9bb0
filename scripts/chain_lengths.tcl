# ============================================================================
# chain_lengths.tcl  Routed wire length of each scan chain
# ============================================================================

# A link runs from a flop's QN, or a scan input port, through repeaters to
# the next scan input. A net that serves the link alone counts with its
# whole routed length. A net that also drives functional loads cannot be
# split by route, so the link takes the distance from its driver to the
# scan pin, and such nets are counted apart. At the top a chain is counted
# up to its slice's scan input, since the slice's list covers the rest.
read_db $::env(CHAIN_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  expr {double([$wire getLength]) / $::dbu}
}

proc distance_um {a b} {
  if {[string match *dbBTerm* [$a getTypeName]] || [$a getTypeName] eq "dbBTerm"} {
    set box [$a getBBox]
    set ax [expr {([$box xMin] + [$box xMax]) / 2}]
    set ay [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$a getAvgXY] found ax ay
  }
  lassign $b bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}
}

# Next link end from a net: a scan flop's SI, a block's scan input or the
# scan output port, with the nets on the way and whether each serves only
# the chain
proc follow {net} {
  set nets {}
  while {1} {
    set ends {}
    set others 0
    set next ""
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend ends [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set term [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $term]} { lappend ends [list block $iterm] } else { incr others }
      } elseif {$term eq "SI"} {
        lappend ends [list flop $iterm]
      } elseif {[repeater $inst] && [llength [$inst getITerms]] > 0} {
        set out ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} { set out [$candidate getNet] }
        }
        if {$out eq "" || $out eq "NULL"} {
          incr others
        } else {
          if {![scan_only $out]} { incr others }
          if {[reaches_scan $out]} { set next $out }
        }
      } else {
        incr others
      }
    }
    lappend nets [list $net [expr {$others == 0}]]
    if {[llength $ends] > 0} { return [list [lindex $ends 0] $nets] }
    if {$next eq ""} { return [list {} $nets] }
    set net $next
  }
}

# A net that reaches a scan end, through repeaters
proc reaches_scan {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set term [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $term]} { return 1 }
    } elseif {$term eq "SI"} {
      return 1
    } elseif {[repeater $inst]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL" && [reaches_scan [$candidate getNet]]} { return 1 }
      }
    }
  }
  return 0
}

# A net that reaches scan ends only, through repeaters
proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set term [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} { return 0 }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      continue
    } elseif {[repeater $inst]} {
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && ![scan_only [$candidate getNet]]} { return 0 }
      }
    } else {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set report [open $::env(CHAIN_REPORT) w]
puts $report [format "%-6s %6s %12s %12s %8s %12s" chain links "own um" "shared um" shared "total um"]
set total 0.0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set links 0
  set own 0.0
  set shared 0.0
  set shared_nets 0
  set box [$port getBBox]
  set driver_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  while {1} {
    lassign [follow $net] end nets
    if {$end eq ""} { error "chain lengths: chain $chain stops at net [$net getName]" }
    lassign $end kind pin
    foreach entry $nets {
      lassign $entry link_net alone
      if {$alone} {
        set own [expr {$own + [wire_um $link_net]}]
      } else {
        set shared [expr {$shared + [distance_um $pin $driver_point]}]
        incr shared_nets
      }
    }
    incr links
    if {$kind ne "flop"} break
    set flop [$pin getInst]
    set qn [$flop findITerm QN]
    set driver_point [lrange [$qn getAvgXY] 1 2]
    set net [$qn getNet]
    if {$links > 100000} { error "chain lengths: chain $chain does not end" }
  }
  set sum [expr {$own + $shared}]
  set total [expr {$total + $sum}]
  puts $report [format "%-6d %6d %12.1f %12.1f %8d %12.1f" $chain $links $own $shared $shared_nets $sum]
}
if {$chain == 0} { error "chain lengths: no scan_in port" }
puts $report [format "%-6s %6s %12s %12s %8s %12.1f" all "" "" "" "" $total]
close $report
puts "chain lengths: $chain chains written to $::env(CHAIN_REPORT)"
