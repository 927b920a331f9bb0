# ============================================================================
# spare_off_chain.tcl  A spare flop taken out of its scan chain
# ============================================================================
# The chain is joined around the first spare flop by name: whatever its QN
# fed is moved onto the net at its SI, and its SI is left open. The chain
# stays whole, so the spare check must fail on that flop alone.

set edit_block [ord::get_db_block]

set edit_flops {}
foreach edit_inst [$edit_block getInsts] {
  if {[string match spare_* [$edit_inst getName]] && [string match SDFH* [[$edit_inst getMaster] getName]]} {
    lappend edit_flops [$edit_inst getName]
  }
}
if {[llength $edit_flops] == 0} {
  error "spare_off_chain: no spare flop"
}

set edit_flop [$edit_block findInst [lindex [lsort $edit_flops] 0]]
set edit_in [[$edit_flop findITerm SI] getNet]
set edit_out [[$edit_flop findITerm QN] getNet]
if {$edit_in eq "NULL" || $edit_out eq "NULL"} {
  error "spare_off_chain: [$edit_flop getName] has an open SI or QN"
}

foreach edit_sink [$edit_out getITerms] {
  if {[$edit_sink isInputSignal]} {
    $edit_sink disconnect
    $edit_sink connect $edit_in
  }
}
foreach edit_port [$edit_out getBTerms] {
  $edit_port disconnect
  $edit_port connect $edit_in
}
[$edit_flop findITerm SI] disconnect
puts "spare_off_chain: [$edit_flop getName] taken out of its chain"
