# ============================================================================
# slice_bank_row.tcl  Ring bank row with every pin edge on track
# ============================================================================

source [file join [file dirname [info script]] slice_macros.tcl]

# The inner banks stand on the site grid, which puts their pin edges at
# another phase of the M3 and M5 tracks than the outer banks' edges. Their
# pins then had no clean access, and detailed routing stopped with some 550
# markers along them. Each inner bank is moved to the nearest place where
# its pin edge has the phase of the outer bank of its orientation.
set tech [ord::get_db_tech]
set m3_pitch [[$tech findLayer M3] getPitch]
set m5_pitch [[$tech findLayer M5] getPitch]
set a $m3_pitch
set b $m5_pitch
while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
set period [expr {$m3_pitch * $m5_pitch / $a}]

proc pin_edge {inst} {
  set box [$inst getBBox]
  expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}
}

set row [lmap bank $banks { lindex $bank 1 }]
set outer [list [lindex $row 0] [lindex $row end]]
foreach inst [lrange $row 1 end-1] {
  foreach reference $outer {
    if {[$reference getOrient] eq [$inst getOrient]} break
  }
  set shift [expr {([pin_edge $reference] - [pin_edge $inst]) % $period}]
  if {$shift > $period / 2} {
    set shift [expr {$shift - $period}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
  $inst setPlacementStatus FIRM
  puts [format "bank row: %s moved %+.3f um onto the track phase of %s" \
    [$inst getName] [expr {double($shift) / $dbu}] [$reference getName]]
}
