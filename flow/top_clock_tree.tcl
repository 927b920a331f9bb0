# ============================================================================
# top_clock_tree.tcl  Clock trunk, slice tree and register trees of the top
# ============================================================================

# core_clk enters at the southwest corner. A trunk of buffers runs east along
# the south margin and north up the middle channel to the hub at the spine
# centre, on upper layers with a non-default rule. The hub feeds three
# branches: a balanced tree of our own along the spine to the eight slice
# clock pins, the root of the top's registers and the root of its clock
# gates, below which the tree builder works. top_post_cts.tcl later
# balances the three branches.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at (x, y) fed from input_net, driving a new net named after it.
# The net takes a suffix, since netlist readers refuse a net and a cell of
# one name.
proc add_clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "top clock tree: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  set dbu [$block getDefUnits]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set trunk_cell  BUFx12f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set pin_cell    BUFx24_ASAP7_75t_L
set trunk_step  110.0

# ----------------------------------------------------------------------------
# Landmarks
# ----------------------------------------------------------------------------
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] pin_x pin_y

set core [$block getCoreArea]
set die_middle [microns [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]]

set slice_pins {}
set west_edge {}
set east_edge {}
set spine_low 0
set spine_high [microns [[$block getDieArea] yMax]]
set south_row_low $spine_high
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txr_slice"} continue
  set box [$inst getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {$low > $spine_high / 2} {
    set spine_high [expr {min($spine_high, $low)}]
  } else {
    set spine_low [expr {max($spine_low, $high)}]
    set south_row_low [expr {min($south_row_low, $low)}]
  }
  if {[microns [$box xMax]] < $die_middle} { lappend west_edge [microns [$box xMax]] }
  if {[microns [$box xMin]] > $die_middle} { lappend east_edge [microns [$box xMin]] }
  lappend slice_pins [$inst findITerm clk]
}
if {[llength $slice_pins] != 8} { error "top clock tree: [llength $slice_pins] slice clock pins, 8 expected" }

set spine_y   [expr {($spine_low + $spine_high) / 2}]
set channel_x [expr {([tcl::mathfunc::max {*}$west_edge] + [tcl::mathfunc::min {*}$east_edge]) / 2}]
set margin_y  [expr {([microns [$core yMin]] + $south_row_low) / 2 - 0.5}]
puts "top clock tree: pin ($pin_x, $pin_y), hub ($channel_x, $spine_y), margin y $margin_y"

# Sinks other than the slices: registers, and the clock gates apart
set register_sinks {}
set gate_sinks {}
foreach iterm [$clock_net getITerms] {
  set master_name [[[$iterm getInst] getMaster] getName]
  if {$master_name eq "txr_slice"} continue
  if {[string match ICG* $master_name]} {
    lappend gate_sinks $iterm
  } else {
    lappend register_sinks $iterm
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The path runs east along the south margin, then north up the middle
# channel. The first buffer stands beside the pin, the others every
# trunk_step or less, and the last is the hub.
set east_run  [expr {$channel_x - $pin_x}]
set north_run [expr {$spine_y - $margin_y}]
set length [expr {$east_run + $north_run}]
set stages [expr {int(ceil($length / $trunk_step))}]

set trunk_nets {}
set previous $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage == 0 ? 3.0 : $length * $stage / $stages}]
  if {$along <= $east_run} {
    set x [expr {$pin_x + $along}]
    set y $margin_y
  } else {
    set x $channel_x
    set y [expr {$margin_y + $along - $east_run}]
  }
  set name [expr {$stage == $stages ? "clock_hub" : "clock_trunk_$stage"}]
  set previous [add_clock_buffer $name $trunk_cell $x $y $previous]
  lappend trunk_nets $previous
}
set hub_net $previous

# ----------------------------------------------------------------------------
# Slice tree
# ----------------------------------------------------------------------------
# Root at the hub, one buffer midway between each pair of slice columns,
# one at each column on the spine's centre line, and one beside each slice
# clock pin. Both halves are mirror images, so every pin is reached through
# the same lengths of wire.
set slice_root [add_clock_buffer clock_slices $branch_cell $channel_x [expr {$spine_y + 1.0}] $hub_net]

set columns [dict create]
foreach pin $slice_pins {
  lassign [box_centre [$pin getBBox]] x y
  dict lappend columns [format %.3f $x] $pin
}
set column_xs [lsort -real [dict keys $columns]]
set half [expr {[llength $column_xs] / 2}]
set sides [list west [lrange $column_xs 0 [expr {$half - 1}]] east [lrange $column_xs $half end]]

foreach {side xs} $sides {
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set side_net [add_clock_buffer clock_slices_$side $branch_cell $middle $spine_y $slice_root]
  foreach x $xs {
    set column [lsearch -exact $column_xs $x]
    set column_net [add_clock_buffer clock_slices_column_$column $branch_cell $x $spine_y $side_net]
    foreach pin [dict get $columns $x] {
      lassign [box_centre [$pin getBBox]] px py
      set row [expr {$py > $spine_y ? "north" : "south"}]
      set offset [expr {$py > $spine_y ? -3.0 : 2.0}]
      set pin_net [add_clock_buffer clock_slice_${row}_$column $pin_cell $px [expr {$py + $offset}] $column_net]
      move_loads [list $pin] $pin_net
    }
  }
}

# ----------------------------------------------------------------------------
# Register and gate roots, and the CSR clock gate
# ----------------------------------------------------------------------------
# The tree builder does not balance the trees behind the clock gates against
# the rest when it is given its nets, so the gates get a root of their own,
# which top_post_cts.tcl balances like the slices.
set register_net [add_clock_buffer clock_registers $branch_cell $channel_x [expr {$spine_y - 1.0}] $hub_net]
move_loads $register_sinks $register_net
set gate_net [add_clock_buffer clock_gates $branch_cell $channel_x [expr {$spine_y - 2.0}] $hub_net]
move_loads $gate_sinks $gate_net

# The csr_clk gate goes beside the CSR block, at the centre of the registers
# that it clocks.
set csr_gate [$block findInst u_csr_clock_gate.u_icg]
if {$csr_gate eq "NULL"} { error "top clock tree: no csr_clk gate u_csr_clock_gate.u_icg" }
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [[[$csr_gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm getInst] eq $csr_gate} continue
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set gate_x [expr {$sum_x / $count}]
set gate_y [expr {$sum_y / $count}]
$csr_gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
$csr_gate setPlacementStatus PLACED
puts "top clock tree: csr_clk gate at ($gate_x, $gate_y), beside $count registers"

# ----------------------------------------------------------------------------
# Trunk and slice tree routing
# ----------------------------------------------------------------------------
# Double spacing alone: the router writes wider clock wires as tapers on
# this kit, because the cuts under them would have to be as wide.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach net [$block getNets] {
  if {[string match clock_slice* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_net_routing -layers M5-M7 [lmap net $trunk_nets { $net getName }]

global_connect
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Trees are built on the register root and behind every clock gate; the
# trunk and the slice tree are left as they stand. A gate's own output net
# gets a tree only when it is listed.
set tree_nets [list [$register_net getName] [$gate_net getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets $tree_nets -max_skew $::env(CLOCK_TREE_MAX_SKEW)
puts "top clock tree: [llength $trunk_nets] trunk stages, trees on [llength $tree_nets] nets"
