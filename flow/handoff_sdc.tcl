# ============================================================================
# handoff_sdc.tcl  Hand-off SDC with the clock arrivals as numbers
# ============================================================================

# The session is that of the sign-off run's timing step for one level, mode
# and corner, rebuilt from the inputs that its own script names. Every
# endpoint slack of that step must come out again before the arrivals are
# trusted.

set timing    [file normalize $::env(SIGNOFF_TIMING)]
set source    [file normalize $::env(CONSTRAINTS)]
set output    $::env(HANDOFF_SDC)
set slacks    $::env(PORT_SLACKS)
set tolerance $::env(TOLERANCE_PS)

proc fail {message} {
  puts "handoff_sdc: $message"
  exit 1
}

# Inputs of the sign-off step
if {![file exists $timing/sta.tcl] || ![file exists $timing/sta.tsv]} {
  fail "$timing holds no finished timing step"
}
set reader [interp create -safe]
set handle [open $timing/sta.tcl]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(odb|libs|spef|vars|helper) } $line]} {
    $reader eval [string map {::so:: ""} $line]
  }
}
close $handle
foreach name {odb libs spef vars helper} {
  if {[catch { $reader eval [list set $name] } value]} { fail "$timing/sta.tcl names no $name" }
  set $name $value
}
interp delete $reader

proc load_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# Design
suppress_message STA 1212
foreach library $libs { read_liberty $library }
read_db $odb
load_parasitics $spef

# Constraints, read as the sign-off step reads them
source $helper
set ::clock_tree_built 1
dict for {name value} $vars { set ::$name $value; set ::env($name) $value }
uplevel #0 [list source $source]
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The arrival requests leave each net's reduced model behind, so the
# parasitics are read again, as the sign-off step does.
load_parasitics $spef

# ----------------------------------------------------------------------------
# Endpoint slacks against the sign-off step
# ----------------------------------------------------------------------------
proc ps {seconds} { expr {$seconds * 1e12} }

set recorded {}
set handle [open $timing/sta.tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role - slack endpoint
  set key [list $side $role $endpoint]
  set slack [expr {$slack * 1000.0}]
  if {![dict exists $recorded $key] || $slack < [dict get $recorded $key]} { dict set recorded $key $slack }
}
close $handle

set found {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set key [list $side [$end check_role] [get_full_name [$end pin]]]
    set slack [ps [$end slack]]
    if {![dict exists $found $key] || $slack < [dict get $found $key]} { dict set found $key $slack }
  }
}

set worst 0.0
set faults 0
dict for {key slack} $recorded {
  if {![dict exists $found $key]} {
    puts "handoff_sdc: no path to [lindex $key 2] ([lrange $key 0 1]) in this session"
    incr faults
    continue
  }
  set difference [expr {abs([dict get $found $key] - $slack)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > $tolerance} {
    puts [format "handoff_sdc: %s (%s) %.3f ps here, %.3f ps in the sign-off step" \
            [lindex $key 2] [lrange $key 0 1] [dict get $found $key] $slack]
    incr faults
  }
}
if {[dict size $found] != [dict size $recorded]} {
  puts "handoff_sdc: [dict size $found] endpoints here, [dict size $recorded] in the sign-off step"
  incr faults
}
if {$faults} { fail "$faults endpoints differ from $timing/sta.tsv" }
puts [format "handoff_sdc: %d endpoint slacks of the sign-off step within %.3f ps" [dict size $recorded] $worst]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. scripts port_slacks.tcl]
write_port_slacks $slacks

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early (min) and late (max) arrival of a clock's rising edge at a pin,
# relative to that edge.
proc arrival {clock pin side} {
  set clock [lindex [get_clocks $clock] 0]
  set edge [$clock time rise]
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name]} continue
      if {$name ne [get_name $clock]} continue
      set time [ps [expr {[$path arrival] - $edge}]]
      if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} { set found $time }
    }
    $paths finish
  }
  if {$found eq ""} { fail "[get_name $clock] does not reach [get_full_name $pin]" }
  return $found
}

# A plain delay on a generated clock already counts the clock's source
# latency, which is its own arrival at its source pin: late for setup and
# early for hold, at inputs and outputs alike.
proc insertion {clock side} {
  set clock [lindex [get_clocks $clock] 0]
  if {![$clock is_generated]} { return 0.0 }
  arrival [get_name $clock] [lindex [$clock sources] 0] $side
}

# ----------------------------------------------------------------------------
# Hand-off SDC
# ----------------------------------------------------------------------------
set handle [open $source]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

set corner [dict get $vars SIGNOFF_CORNER]
set mode   [dict get $vars SIGNOFF_MODE]
set level  [lindex [split [file tail $source] .] 0]

# The repository's banner gives way to this file's own. Each arrival
# request becomes its clock, its reference register and the offsets of the
# four delays.
if {![regexp {^# =+$} [lindex $lines 0]] || ![regexp {^# =+$} [lindex $lines 2]]} {
  fail "[file tail $source] does not begin with its banner"
}
set offsets {}
set body {}
foreach line [lrange $lines 3 end] {
  if {[regexp {^\s*source\s+(\S+)\s*$} $line -> file]} {
    if {[file normalize $file] ne [file normalize $helper]} { fail "[file tail $source] sources $file" }
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    set words [set ::$name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { fail "at_mean_arrival $clock gave no reference pin: $words" }
    set pin [lindex $words $at+1]
    set early [arrival $clock $pin min]
    set late  [arrival $clock $pin max]
    set source_early [insertion $clock min]
    set source_late  [insertion $clock max]
    dict set offsets $name clock $clock
    dict set offsets $name set_input_delay  max [expr {$late - $source_late}]
    dict set offsets $name set_input_delay  min [expr {$early - $source_early}]
    dict set offsets $name set_output_delay max [expr {$source_late - $late}]
    dict set offsets $name set_output_delay min [expr {$source_early - $early}]
    lappend body "# Arrival of $clock at the register nearest its mean, at $corner:"
    lappend body "#   [get_full_name $pin]"
    lappend body [format "#   early %.3f ps, late %.3f ps" $early $late]
    lappend body "# Each delay below is its budget with that arrival added at an input and"
    lappend body "# taken off at an output."
    if {$source_late != 0.0 || $source_early != 0.0} {
      lappend body [format "# A delay on %s counts its source latency (early %.3f ps, late %.3f ps)," \
                      $clock $source_early $source_late]
      lappend body "# so that latency is taken off the arrival."
    }
    continue
  }
  # A parameter taken from the environment, such as the speed grade's
  # period, is written as the value that this session read.
  if {[regexp {^(\s*)set\s+(\w+)\s+(\[.*::env\(.*\])\s*$} $line -> indent name expression]} {
    lappend body "${indent}set $name [set ::$name]"
    continue
  }
  if {[regexp {^(\s*)(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(\[[^\]]*\]|\S+)(\s.*)$} \
         $line -> indent command gap name space side space2 budget rest]} {
    if {![dict exists $offsets $name]} { fail "\$$name is used ahead of its arrival request: $line" }
    set budget [uplevel #0 [list subst $budget]]
    set value [format %8.3f [expr {$budget + [dict get $offsets $name $command $side]}]]
    set clock [dict get $offsets $name clock]
    lappend body "$indent$command$gap-clock $clock$space-$side $value [string trimleft $rest]"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}|/opt/signoff|::env} $line]} {
    fail "no rule for this line of [file tail $source]: $line"
  }
  lappend body $line
}

set name [file tail $output]
set handle [open $output w]
puts $handle "# [string repeat = 76]"
puts $handle "# $name  Hand-off constraints of the [string range $level 4 end], $mode mode at $corner"
puts $handle "# [string repeat = 76]"
puts $handle "# Generated by flow/handoff_sdc.tcl from constraints/[file tail $source] and"
puts $handle "# the clock tree of the sign-off run [file tail [file dirname [file dirname [file dirname $timing]]]]."
puts $handle [join $body \n]
puts $handle ""
puts $handle "# [string repeat - 76]"
puts $handle "# Analysis"
puts $handle "# [string repeat - 76]"
puts $handle "# The delays above are taken against the routed clock trees."
puts $handle "set_propagated_clock \[all_clocks\]"
puts $handle "set_operating_conditions -analysis_type on_chip_variation"
close $handle
puts "handoff_sdc: $output"
