# ============================================================================
# slice_cts_pre.tcl  Clock wire values and bank clock pins
# ============================================================================

# The platform's clock wire estimate has nearly three times the resistance of
# M5, which the tree is routed on.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Ring bank clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. The bank clock pins are therefore taken off the clock net
# here, and the post-tree hook joins them to the register tree.
set block [ord::get_db_block]
set clock_port [$block findBTerm [get_name [get_ports clk]]]
set clock_net [$clock_port getNet]

set ::bank_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::bank_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "bank clock pins: [llength $::bank_clock_pins] taken off [$clock_net getName]"
