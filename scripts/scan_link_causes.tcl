# ============================================================================
# scan_link_causes.tcl  Scan link hold buffers by cause
# ============================================================================

# Reads the scan link list of hold_classes.tcl and times every listed link on
# the database after the clock tree, with its hold buffers taken out again.
# The padding that a link needs, the repair margin less its slack, is split
# into the part that remains once the capture clock is moved onto the launch
# clock (short) and the rest (skew). A link is of cause skew or short where
# the other part is zero, and of both otherwise. The buffers' area is split
# between the causes in proportion to the two parts.
#
# On a routed database with its extraction (CAUSE_SPEF_FAST and _SLOW) the
# buffers stay, and a link's own delay is read up to the input of its first
# hold buffer.

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "scan link causes: FAIL, missing $what: [expr {$path eq "" ? "not given" : $path}]"
    exit 1
  }
}

need_file $::env(CAUSE_LINKS) "scan link list"
need_file $::env(RESULTS_DIR)/$::env(CAUSE_DATABASE) "layout database"
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CAUSE_DATABASE) [file rootname $::env(CAUSE_DATABASE)].sdc
set_propagated_clock [all_clocks]
set routed [expr {[info exists ::env(CAUSE_SPEF_FAST)] && $::env(CAUSE_SPEF_FAST) ne ""}]
if {$routed} {
  need_file $::env(CAUSE_SPEF_FAST) "fast parasitics"
  need_file $::env(CAUSE_SPEF_SLOW) "slow parasitics"
  read_spef -corner fast $::env(CAUSE_SPEF_FAST)
  read_spef -corner slow $::env(CAUSE_SPEF_SLOW)
}

set block [ord::get_db_block]
set margin [expr {[info exists ::env(CAUSE_MARGIN)] ? $::env(CAUSE_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]

# ----------------------------------------------------------------------------
# Hold buffers out
# ----------------------------------------------------------------------------
# Each hold buffer's loads go back onto its input net, one buffer at a time,
# so that a string of them collapses from either end.
set removed 0
foreach inst [$block getInsts] {
  if {$routed || ![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
if {!$routed} { estimate_parasitics -placement }

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
set links [dict create]
set channel [open $::env(CAUSE_LINKS) r]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] buffer master area driver loads
  foreach load [split $loads ,] {
    dict lappend links [list $driver $load] $area
  }
}
close $channel

# Times of one hold check from report_checks: launch, arrival, capture
# (clock network delay with the pessimism credit), uncertainty, hold, slack
proc link_times {load scene} {
  set pin [get_pins -quiet $load]
  if {![llength $pin]} { return {} }
  with_output_to_variable text {
    report_checks -path_delay min -to $pin -scene $scene -digits 3 -format full -fields input_pins
  }
  set launch ""
  set buffer_in ""
  set capture 0.0
  set credit 0.0
  set uncertainty 0.0
  set hold ""
  set slack ""
  set arrival ""
  set side launch
  foreach line [split $text \n] {
    if {$side eq "launch" && [regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> value]} {
      set arrival $value
      set side capture
      continue
    }
    if {$side eq "launch"} {
      if {$launch eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+ \((in|SDFH[^)]*)\)} $line -> value]} {
        set launch $value
      }
      if {$buffer_in eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+hold[0-9]+/A } $line -> value]} {
        set buffer_in $value
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock network delay} $line -> value]} { set capture $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} { set credit $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} { set uncertainty $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $line -> value]} { set hold $value }
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} { set slack $value }
  }
  if {$launch eq "" || $arrival eq "" || $hold eq "" || $slack eq ""} {
    return {}
  }
  set own [expr {$buffer_in eq "" ? $arrival : $buffer_in}]
  list $launch $own [expr {$capture + $credit}] $uncertainty $hold $slack
}

set out [open $::env(CAUSE_OUT) w]
puts $out [join {driver load buffers area_um2 cause scene launch_ff capture_ff launch_ss capture_ss
  delay_ff delay_ss hold_ff hold_ss slack_ff slack_ss skew_ps equal_slack_ps skew_part_ps short_part_ps} \t]
set totals [dict create]
set untimed 0
dict for {link areas} $links {
  lassign $link driver load
  set row {}
  foreach scene {fast slow} {
    set times [link_times $load $scene]
    if {![llength $times]} break
    lassign $times launch own capture uncertainty hold slack
    dict set row $scene [list $launch $capture [expr {$own - $launch}] $hold [expr {$own - $capture - $uncertainty - $hold}] $uncertainty]
  }
  if {[dict size $row] != 2} {
    incr untimed
    puts "scan link causes: no hold check to $load"
    continue
  }

  # The scene that needs more padding decides the cause.
  set worst fast
  if {[lindex [dict get $row slow] 4] < [lindex [dict get $row fast] 4]} { set worst slow }
  lassign [dict get $row $worst] launch capture delay hold slack uncertainty
  set skew [expr {$capture - $launch}]
  set equal_slack [expr {$delay - $hold - $uncertainty}]
  set deficit [expr {$margin - $slack}]
  set short_part [expr {min(max($margin - $equal_slack, 0.0), max($deficit, 0.0))}]
  set skew_part [expr {max($deficit, 0.0) - $short_part}]
  if {$deficit <= 0} {
    set cause met
  } elseif {$short_part <= 0} {
    set cause skew
  } elseif {$skew_part <= 0} {
    set cause short
  } else {
    set cause both
  }
  set area [tcl::mathop::+ {*}$areas]
  set skew_share [expr {$deficit > 0 ? $skew_part / $deficit : 0.0}]
  if {[string match */QN $driver]} { set kind flop } else { set kind port }
  foreach {key value} [list links 1 buffers [llength $areas] area $area \
      skew_area [expr {$area * $skew_share}] short_area [expr {$deficit > 0 ? $area * (1 - $skew_share) : 0.0}] \
      skew_ps $skew_part short_ps $short_part] {
    if {![dict exists $totals $kind,$cause,$key]} { dict set totals $kind,$cause,$key 0 }
    dict set totals $kind,$cause,$key [expr {[dict get $totals $kind,$cause,$key] + $value}]
  }

  lassign [dict get $row fast] launch_ff capture_ff delay_ff hold_ff slack_ff
  lassign [dict get $row slow] launch_ss capture_ss delay_ss hold_ss slack_ss
  puts $out [join [list $driver $load [llength $areas] [format %.5f $area] $cause $worst \
    $launch_ff $capture_ff $launch_ss $capture_ss [format %.3f $delay_ff] [format %.3f $delay_ss] \
    $hold_ff $hold_ss $slack_ff $slack_ss [format %.3f $skew] [format %.3f $equal_slack] \
    [format %.3f $skew_part] [format %.3f $short_part]] \t]
}
close $out

puts "scan link causes: $removed hold buffers taken out, [dict size $links] links, $untimed untimed"
foreach kind {flop port} {
  foreach cause {skew both short met} {
    if {![dict exists $totals $kind,$cause,links]} continue
    puts [format "scan link causes: %-4s %-5s %5d links %5d buffers %8.3f um2, %8.3f um2 for skew, %8.3f um2 for short, padding %7.1f ps skew %7.1f ps short" \
      $kind $cause {*}[lmap key {links buffers area skew_area short_area skew_ps short_ps} { dict get $totals $kind,$cause,$key }]]
  }
}
if {$untimed} {
  puts "scan link causes: FAIL, $untimed links without a hold check"
  exit 1
}
