# ============================================================================
# slice_cts_pre_b.tcl  Clock wire values and gated bank pins
# ============================================================================

set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Gated bank clock pins
# ----------------------------------------------------------------------------
# Every macro clock pin hangs on the output of its own clock gate. The pins
# are taken off the gated nets here, so that the tree builder sees each gate
# as a sink balanced with the registers, and the post-tree hook joins each
# pin again through a bank buffer. The released base hook is left as it is.
set block [ord::get_db_block]
set ::bank_clock_pins {}
set ::gated_bank_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    lappend ::gated_bank_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$driver getInst] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "gated bank clock pins: [llength $::gated_bank_pins] taken off their gate outputs"
if {[llength $::gated_bank_pins] != 8} {
  error "expected 8 gated bank clock pins (rclk and wclk of four banks), found [llength $::gated_bank_pins]"
}
