# ============================================================================
# slice_cts_post.tcl  Bank clocks, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Ring bank clock pins
# ----------------------------------------------------------------------------
# A bank clock pin loads 25 fF, as much as some 40 register clock pins, so
# each bank gets a buffer of its own near its clock pins. The buffer is
# fed from the net one level above the nearest register leaf, so that the
# bank is clocked about when the registers are. Leaves whose way back to the
# clock port passes a clock gate are passed over.
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set net [input_net $inst]
    if {$net eq ""} { return 0 }
  }
  return 1
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} continue
  set net [$clock_iterm getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![ungated_clock_net $net]} continue
  dict set leaves [$net getName] [list [$driver getInst] {*}[lrange [$driver getAvgXY] 1 2]]
}

# Each bank buffer draws some 45 uA, more than the thin M1 and M2 rails can
# carry for long, so it is placed under the nearest M5 supply strap pair on
# the channel side of its bank.
set core_height [[$block getCoreArea] dy]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    if {[$box getDY] < 0.9 * $core_height} continue
    lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set straps [lsort -integer -unique $straps]

set banks {}
foreach pin $::bank_clock_pins {
  dict lappend banks [lindex $pin 0] [lindex $pin 1]
}
dict for {inst_name mterm_names} $banks {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $mterm_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [input_net $best]
  set pins {}
  foreach mterm_name $mterm_names {
    [$inst findITerm $mterm_name] connect $parent
    lappend pins [get_pins $inst_name/$mterm_name]
  }

  # Under the nearest strap pair on the channel side of the bank
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set strap ""
  foreach x $straps {
    if {($x - $pin_x) * $side > 0 && ($strap eq "" || abs($x - $pin_x) < abs($strap - $pin_x))} {
      set strap $x
    }
  }
  set x [expr {double($strap) / $dbu - 0.2}]
  set y [expr {double($pin_y) / $dbu - 0.5}]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins $pins \
    -location [list $x $y] -buffer_name bank_clock_buffer -net_name bank_clock]
  set_dont_touch $buffer
  puts [format "bank clock: %s on %s, above leaf %s at %.1f um, buffer at %.2f %.2f" \
    $inst_name [$parent getName] [$best getName] [expr {double($best_distance) / $dbu}] $x $y]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The flow's own copy of the constraints has lost the port budgets' reference
# to the mean clock arrival, so the committed file is read again. The scan
# enable is left free in the flow, so that shift paths get hold repair too.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/4_cts_tree.rpt
set channel [open $report_file w]
puts $channel [format "mean register clock arrival slow (ps) %8.1f" [mean_clock_arrival core_clk slow]]
puts $channel [format "mean register clock arrival fast (ps) %8.1f" [mean_clock_arrival core_clk fast]]
puts $channel [format "setup wns slow before repair (ps)     %8.1f" [worst_slack -max -corner slow]]
puts $channel [format "hold wns slow before repair (ps)      %8.1f" [worst_slack -min -corner slow]]
puts $channel [format "hold wns fast before repair (ps)      %8.1f" [worst_slack -min -corner fast]]
foreach pin $::bank_clock_pins {
  with_output_to_variable text [list report_arrival -scene slow -digits 1 [get_pins [join $pin /]]]
  puts $channel [format "%-32s %s" [join $pin /] [lindex [split [string trim $text] \n] 0]]
}
close $channel
report_clock_latency -digits 1 >> $report_file
report_clock_skew -corner slow -digits 1 >> $report_file
report_clock_skew -hold -corner fast -digits 1 >> $report_file

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set channel [open $report_file a]
puts $channel [format "setup wns slow (ps)                   %8.1f" [worst_slack -max -corner slow]]
puts $channel [format "setup tns slow (ps)                   %8.1f" [total_negative_slack -max -corner slow]]
puts $channel [format "hold wns slow (ps)                    %8.1f" [worst_slack -min -corner slow]]
puts $channel [format "hold wns fast (ps)                    %8.1f" [worst_slack -min -corner fast]]
close $channel
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $report_file
report_design_area >> $report_file
