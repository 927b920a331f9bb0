# ============================================================================
# scan_chain_fork.tcl  A second scan input on the head of chain 0
# ============================================================================
# The SI of the last flop of chain 1 is moved onto the net that feeds the
# first flop of chain 0, so chain 0 forks there and chain 1 stops short of
# its end. The re-stitch must refuse the database.

set edit_block [ord::get_db_block]
set edit_net [[$edit_block findBTerm "scan_in\[0\]"] getNet]
for {set edit_depth 0} {$edit_depth < 8} {incr edit_depth} {
  set edit_load ""
  foreach edit_iterm [$edit_net getITerms] {
    if {[$edit_iterm isInputSignal]} { set edit_load [$edit_iterm getInst] }
  }
  if {$edit_load eq ""} { error "scan_chain_fork: scan_in\[0\] reaches no flop" }
  if {[string match SDFH* [[$edit_load getMaster] getName]]} break
  set edit_net [[$edit_load findITerm Y] getNet]
}

set edit_out [[$edit_block findBTerm "scan_out\[1\]"] getNet]
set edit_driver [[$edit_out getFirstOutput] getInst]
while {![string match SDFH* [[$edit_driver getMaster] getName]]} {
  set edit_driver [[[[$edit_driver findITerm A] getNet] getFirstOutput] getInst]
}
set edit_si [$edit_driver findITerm SI]
$edit_si disconnect
$edit_si connect $edit_net
puts "scan_chain_fork: [$edit_driver getName] now shifts from [$edit_net getName]"
