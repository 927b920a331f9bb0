# ============================================================================
# top_post_cts.tcl  Balance the clock branches of the top, then repair
# ============================================================================

# Three branches leave the hub: the slice tree, the register root and the
# gate root. The slice registers sit behind the slice clock pin by the
# latency that the slice's timing view gives (min_ and max_clock_tree_path
# of clk). Delay buffers go ahead of every branch whose registers are
# clocked earlier on average than the latest branch's, one per round, until
# all three agree at the slow corner. The committed constraints of both
# modes are then read again, so that the port budgets count from the built
# tree, and timing is repaired.

set ::clock_tree_built 1

proc slow_scene {} {
  set names [lmap scene [sta::scenes] { $scene name }]
  if {"slow" in $names} { return slow }
  return [lindex $names 0]
}

# Early and late rising arrival of core_clk at a pin in ps, or nothing for
# a pin that core_clk does not reach directly (csr_clk registers)
proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  list $early $late
}

# Latency inside the slice from the clock pin to its registers, from the
# view of the corner: the middle of min_ and max_clock_tree_path of a rising
# clock, read at CLOCK_SLICE_SLEW where the view gives a table over the
# pin's slew.
proc slice_latency {corner} {
  set files [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
  foreach file $files {
    if {![string match *txr_slice* [file tail $file]]} continue
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set values {}
    foreach kind {min max} {
      set pattern "timing_type : ${kind}_clock_tree_path;"
      append pattern {\s*cell_rise\(([A-Za-z0-9_]+)\)\s*\{\s*values\("([^"]+)"\)}
      if {![regexp $pattern $text -> template table]} {
        error "top post cts: no ${kind}_clock_tree_path in $file"
      }
      set table [split $table ,]
      if {$template eq "scalar"} {
        lappend values [lindex $table 0]
        continue
      }
      set pattern "lu_table_template\\($template\\)"
      append pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
      if {![regexp $pattern $text -> index]} {
        error "top post cts: no index of $template in $file"
      }
      lappend values [interpolate [split $index ,] $table $::env(CLOCK_SLICE_SLEW)]
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
  }
  error "top post cts: no $corner view of txr_slice"
}

proc interpolate {index table at} {
  for {set i 1} {$i < [llength $index] - 1} {incr i} {
    if {$at <= [lindex $index $i]} break
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $table [expr {$i - 1}]]
  set y1 [lindex $table $i]
  expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# The branch root above a register: the first clock gate or root found
# upward from its clock pin.
proc branch_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return clock_gates }
    if {[$source getName] in {clock_registers clock_gates}} { return [$source getName] }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  error "top post cts: no branch root above [$inst getName]"
}

# Register clock pins of core_clk in the top, by branch
proc register_branches {} {
  set branches [dict create clock_registers {} clock_gates {}]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    if {![llength [clock_arrival $pin [slow_scene]]]} continue
    dict lappend branches [branch_of [sta::sta_to_db_inst $cell]] $pin
  }
  return $branches
}

proc mean_arrival {pins scene {offset 0.0}} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $scene] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins] + $offset}
}

# Puts a delay buffer ahead of the input of a branch root, beside it.
proc delay_ahead_of {root index} {
  set block [ord::get_db_block]
  set input [[$block findInst $root] findITerm A]
  set net [$input getNet]
  set box [[$input getInst] getBBox]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
  set inst [odb::dbInst_create $block $master clock_delay_$index]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block clock_delay_${index}_out]
  $output setSigType CLOCK
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $input connect $output
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
set scene [slow_scene]
set inside [slice_latency slow]
set branches [register_branches]
set slice_pins {}
foreach cell [get_cells -filter "ref_name == txr_slice" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} { lappend slice_pins $pin }
  }
}
if {[llength $slice_pins] != 8} { error "top post cts: [llength $slice_pins] slice clock pins, 8 expected" }
dict set branches clock_slices $slice_pins
set offsets [dict create clock_slices $inside clock_registers 0.0 clock_gates 0.0]

set tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set added 0
for {set round 0} {$round <= $::env(CLOCK_DELAY_LIMIT)} {incr round} {
  estimate_parasitics -placement
  set means [dict map {root pins} $branches { mean_arrival $pins $scene [dict get $offsets $root] }]
  puts "top post cts: round $round, mean register clock arrival (ps):\
    [join [dict values [dict map {root mean} $means { format "%s %.1f" $root $mean }]] {, }]"
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early [dict keys [dict filter $means script {root mean} { expr {$mean < $latest - $tolerance} }]]
  if {![llength $early] || $round == $::env(CLOCK_DELAY_LIMIT)} break
  foreach root $early {
    delay_ahead_of $root $added
    incr added
  }
}
puts "top post cts: $added delay buffers ahead of the branch roots"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree, and repair
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_shift_mode.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
set branches [register_branches]
set registers [concat {*}[dict values $branches]]
set csr_registers [all_registers -clock csr_clk -edge_triggered -clock_pins]
puts $report [format "%-6s %-28s %9s %9s %9s" corner group first mean last]
# Functional scenes only; the shift scenes share their tree.
foreach scene_name $::env(CORNERS) {
  set inside [slice_latency $scene_name]
  set groups [list "top registers" $registers "slice clock pins" $slice_pins]
  set rows {}
  foreach {label pins} $groups {
    set arrivals {}
    foreach pin $pins {
      lassign [clock_arrival $pin $scene_name] early late
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
    lappend rows $label $arrivals
  }
  set slice_registers [lmap value [lindex $rows 3] { expr {$value + $inside} }]
  lappend rows "slice registers (view)" $slice_registers
  set csr_arrivals {}
  foreach pin $csr_registers {
    with_output_to_variable text { report_arrival -scene $scene_name -digits 3 $pin }
    if {[regexp {\(csr_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend csr_arrivals [expr {($early + $late) / 2.0}]
    }
  }
  lappend rows "csr_clk registers" $csr_arrivals
  foreach {label arrivals} $rows {
    if {![llength $arrivals]} continue
    puts $report [format "%-6s %-28s %9.1f %9.1f %9.1f" $scene_name $label \
      [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::max {*}$arrivals]]
  }
  set core [concat [lindex $rows 1] $slice_registers]
  puts $report [format "%-6s %-28s %9.1f" $scene_name "core_clk spread" \
    [expr {[tcl::mathfunc::max {*}$core] - [tcl::mathfunc::min {*}$core]}]]
}
puts $report [format "setup wns slow %.1f ps, hold wns fast %.1f ps" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $report
