# ============================================================================
# slice_cts_post_b.tcl  Gated bank clocks, chains and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Gated bank clocks
# ----------------------------------------------------------------------------
# Each gate drives one bank buffer, which drives its 25 fF macro pin, so the
# pin keeps the slew of release 1.2. Gate and buffer stand on the channel
# side of the bank beside the pin, under the nearest M5 strap pair, since a
# bank buffer draws more current than the thin rails carry for long.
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

set ::gated_bank_buffers {}
foreach record $::gated_bank_pins {
  lassign $record inst_name mterm_name gate_name net_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set gate_output [$gate findITerm GCLK]
  set net [$gate_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $gate_output connect $net
  }
  set iterm [$inst findITerm $mterm_name]
  $iterm connect $net
  lassign [$iterm getAvgXY] found pin_x pin_y

  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set strap ""
  foreach x $straps {
    if {($x - $pin_x) * $side > 0 && ($strap eq "" || abs($x - $pin_x) < abs($strap - $pin_x))} {
      set strap $x
    }
  }
  set x [expr {double($strap) / $dbu - 0.2}]
  set y [expr {double($pin_y) / $dbu - 0.5}]
  set buffer [insert_buffer -buffer_cell $::env(BANK_CLOCK_BUFFER) -load_pins [get_pins $inst_name/$mterm_name] \
    -location [list $x $y] -buffer_name bank_clock_buffer -net_name bank_clock]
  set_dont_touch $buffer
  $gate setLocation [expr {round(($x - 1.5) * $dbu)}] [expr {round($y * $dbu)}]
  lappend ::gated_bank_buffers [list $inst_name $mterm_name $gate_name]
  puts [format "bank clock: %s/%s behind %s, buffer at %.2f %.2f" $inst_name $mterm_name $gate_name $x $y]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains against the built tree
# ----------------------------------------------------------------------------
source $::env(SCAN_RESTITCH_TCL)

# ----------------------------------------------------------------------------
# Hold cells on short scan links
# ----------------------------------------------------------------------------
# The links are timed against the committed constraints with the scan
# enable free, as the repair that follows times them.
set ::clock_tree_built 1
source $::env(SLICE_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
source $::env(SCAN_LINK_HOLD_TCL)

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------
# The base hook finds no ungated bank pin here and goes on with the
# constraints, reports and timing repair.
source $::env(BASE_POST_CTS_TCL)

# ----------------------------------------------------------------------------
# Bank clocks against the registers
# ----------------------------------------------------------------------------
set report_file $::env(REPORTS_DIR)/4_cts_banks.rpt
set channel [open $report_file w]
foreach corner {slow fast} {
  puts $channel [format "%s: mean register clock arrival %.1f ps" $corner [mean_clock_arrival core_clk $corner]]
  foreach record $::gated_bank_buffers {
    lassign $record inst_name mterm_name gate_name
    foreach pin [list $gate_name/CLK $inst_name/$mterm_name] {
      with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
      puts $channel [format "  %-32s %s" $pin [lindex [split [string trim $text] \n] 0]]
    }
  }
}
close $channel
