# ============================================================================
# spare_gated_clock.tcl  A spare flop moved behind a functional clock gate
# ============================================================================
# The first spare flop by name takes its clock from the output of the first
# functional clock gate by name, so the spare check must fail on its clock.

set edit_block [ord::get_db_block]

set edit_flops {}
set edit_gates {}
foreach edit_inst [$edit_block getInsts] {
  set edit_master [[$edit_inst getMaster] getName]
  if {[string match spare_* [$edit_inst getName]] && [string match SDFH* $edit_master]} {
    lappend edit_flops [$edit_inst getName]
  }
  if {[string match ICG* $edit_master] && [$edit_inst getName] ne "u_csr_clock_gate.u_icg"} {
    lappend edit_gates [$edit_inst getName]
  }
}
if {[llength $edit_flops] == 0 || [llength $edit_gates] == 0} {
  error "spare_gated_clock: [llength $edit_flops] spare flops and [llength $edit_gates] functional clock gates"
}

set edit_flop [$edit_block findInst [lindex [lsort $edit_flops] 0]]
set edit_gate [$edit_block findInst [lindex [lsort $edit_gates] 0]]
set edit_clock [$edit_flop findITerm CLK]
$edit_clock disconnect
$edit_clock connect [[$edit_gate findITerm GCLK] getNet]
puts "spare_gated_clock: [$edit_flop getName] now behind [$edit_gate getName]"
