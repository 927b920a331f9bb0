# ============================================================================
# check_handoff_sdc.tcl  Port slacks of a hand-off SDC against sign-off
# ============================================================================

# A plain timing session of one level, mode and corner, built from the
# hand-off netlist, parasitics, SDC and slice view and the cell libraries of
# the corner. Every port's worst setup and hold slack must equal the
# sign-off step's within the tolerance, and a port that is timed in one and
# not the other fails as well.

set design    $::env(CHECK_DESIGN)
set netlist   $::env(CHECK_NETLIST)
set spef      $::env(CHECK_SPEF)
set sdc       $::env(CHECK_SDC)
set reference $::env(CHECK_REFERENCE)
set output    $::env(CHECK_OUT)
set tolerance $::env(CHECK_TOLERANCE_PS)
set label     "check_handoff_sdc $::env(CHECK_LABEL)"

proc fail {message} {
  puts "$::label: FAIL, $message"
  exit 1
}

foreach file [concat $::env(CHECK_LIBERTY) [list $netlist $spef $sdc $reference]] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Sign-off port slacks
set expected {}
set handle [open $reference]
set number 0
foreach line [split [string trimright [read $handle] \n] \n] {
  incr number
  set fields [split $line \t]
  if {[llength $fields] != 4
      || [lindex $fields 1] ni {input output}
      || [lindex $fields 2] ni {max min}
      || !([lindex $fields 3] eq "none" || [string is double -strict [lindex $fields 3]])} {
    fail "[file tail $reference] line $number is not a port slack: $line"
  }
  lassign $fields port direction side slack
  dict set expected [list $port $side] [list $direction $slack]
}
close $handle
if {![dict size $expected]} { fail "[file tail $reference] holds no port" }

# A hand-off SDC stands alone
set handle [open $sdc]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival} $line]} {
    fail "line $number reads the sign-off command's helper: $line"
  }
}
close $handle

# Design
suppress_msg 1212
foreach library $::env(CHECK_LIBERTY) { read_liberty $library }
read_verilog $netlist
link_design $design
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints; a warning means a line that did not take
sta::redirect_string_begin
set broken [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
if {$broken} { fail "read_sdc stopped: $message" }
if {[regexp -line {^(Warning|Error).*$} $text line]} { fail "read_sdc: $line" }

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] port_slacks.tcl]
set found [write_port_slacks $output]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
proc shown {slack} { expr {$slack eq "none" ? "untimed" : "$slack ps"} }

set faults {}
set worst [dict create max 0.0 min 0.0]
dict for {key value} $expected {
  lassign $key port side
  lassign $value direction slack
  if {![dict exists $found $key]} {
    lappend faults "$port ($direction, $side) is not in the design"
    continue
  }
  set here [lindex [dict get $found $key] 1]
  if {$slack eq "none" || $here eq "none"} {
    if {$slack ne $here} {
      lappend faults "$port ($direction, $side): [shown $here] here, [shown $slack] at sign-off"
    }
    continue
  }
  set difference [expr {abs($here - $slack)}]
  dict set worst $side [expr {max([dict get $worst $side], $difference)}]
  if {$difference > $tolerance} {
    lappend faults [format "%s (%s, %s): %.3f ps here, %.3f ps at sign-off" $port $direction $side $here $slack]
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} { lappend faults "[lindex $key 0] ([lindex $key 1]) has no sign-off slack" }
}

foreach fault [lrange $faults 0 19] { puts "$label: $fault" }
if {[llength $faults] > 20} { puts "$label: and [expr {[llength $faults] - 20}] more" }
set summary [format "%d ports, largest difference %.3f ps setup, %.3f ps hold" \
               [expr {[dict size $expected] / 2}] [dict get $worst max] [dict get $worst min]]
if {[llength $faults]} { fail "$summary, [llength $faults] port slacks differ" }
puts "$label: PASS, $summary"
