# ============================================================================
# slice_eco.tcl  Hold-enable ECO on the routed slice
# ============================================================================

# The base revision loads the hold enable with its own value (D = Q and
# rst_n), so it stays zero. The ECO revision loads rst_n: an inverter on the
# active-high reset net that the flop's D gate already reads now drives D.
# The gate stays, because it also feeds the hold logic. Clock tree, macros,
# pins and every placed cell of the base stay where they are. The inverter
# takes the sites of the fill cells nearest to the flop in the flop's row.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DATABASE) $::env(ECO_START_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Objects by name
# ----------------------------------------------------------------------------
proc only_one {what items} {
  if {[llength $items] != 1} {
    error "slice_eco: [llength $items] $what found, one expected"
  }
  return [lindex $items 0]
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_pick\.hold_enable_q} [$inst getName]]} {
    lappend flops $inst
  }
}
set flop [only_one "hold-enable flops" $flops]
set data_pin [$flop findITerm D]
set output_net [[$flop findITerm QN] getNet]
set old_net [$data_pin getNet]

set drivers {}
foreach iterm [$old_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend drivers [$iterm getInst]
  }
}
set gate [only_one "drivers of the hold enable's D" $drivers]

# The gate's other input is the active-high reset.
set reset_nets {}
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $output_net} {
    lappend reset_nets [$iterm getNet]
  }
}
set reset_net [only_one "reset inputs of [$gate getName]" $reset_nets]
puts "slice_eco: [$flop getName] D from [$gate getName] ([[$gate getMaster] getName]),\
      reset net [$reset_net getName], [llength [$reset_net getITerms]] pins"

# ----------------------------------------------------------------------------
# Sites for the inverter
# ----------------------------------------------------------------------------
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set filler_master   [$db findMaster FILLERxp5_ASAP7_75t_R]
set inverter_width  [$inverter_master getWidth]
set site_width      [$filler_master getWidth]
lassign [$flop getLocation] flop_x flop_y

# Runs of abutting fill cells in the flop's row. The run chosen leaves the
# fewest sites to fill again, and is the nearest of those, within 10 um.
set fills {}
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$y != $flop_y} continue
  lappend fills [list $x [[$inst getMaster] getWidth] $inst]
}
set fills [lsort -integer -index 0 $fills]

set reach [expr {10 * $dbu}]
set best {}
set best_rank {}
for {set first 0} {$first < [llength $fills]} {incr first} {
  set run {}
  set run_x [lindex $fills $first 0]
  set end $run_x
  for {set next $first} {$next < [llength $fills]} {incr next} {
    lassign [lindex $fills $next] x width inst
    if {$x != $end} break
    lappend run $inst
    set end [expr {$x + $width}]
    if {$end - $run_x >= $inverter_width} break
  }
  set distance [expr {abs($run_x - $flop_x)}]
  if {$end - $run_x < $inverter_width || $distance > $reach} continue
  set rank [list [expr {$end - $run_x - $inverter_width}] $distance]
  if {$best_rank eq "" || [lindex $rank 0] < [lindex $best_rank 0] ||
      ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
    set best [list $run_x $end $run]
    set best_rank $rank
  }
}
if {$best eq ""} {
  error "slice_eco: no free sites for the inverter within 10 um in the row of [$flop getName]"
}
lassign $best run_x run_end run
set orientation [[lindex $run 0] getOrient]
foreach inst $run {
  puts "slice_eco: fill cell [$inst getName] ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
global_route -start_incremental

set inverter [odb::dbInst_create $block $inverter_master eco_hold_enable_set]
$inverter setOrient $orientation
$inverter setLocation $run_x $flop_y
$inverter setPlacementStatus PLACED

set new_net [odb::dbNet_create $block eco_hold_enable_d]
$data_pin disconnect
$data_pin connect $new_net
[$inverter findITerm A] connect $reset_net
[$inverter findITerm Y] connect $new_net

# Sites left over beside the inverter
set spare_sites [expr {($run_end - $run_x - $inverter_width) / $site_width}]
for {set index 0} {$index < $spare_sites} {incr index} {
  set filler [odb::dbInst_create $block $filler_master eco_fill_$index]
  $filler setOrient $orientation
  $filler setLocation [expr {$run_x + $inverter_width + $index * $site_width}] $flop_y
  $filler setPlacementStatus PLACED
}
global_connect
puts [format "slice_eco: inverter at (%.3f, %.3f) um, %.3f um from the flop, %d fill cells added" \
  [expr {double($run_x) / $dbu}] [expr {double($flop_y) / $dbu}] \
  [expr {double([lindex $best_rank 1]) / $dbu}] $spare_sites]

check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
foreach net [list $old_net $reset_net $new_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The flow's final report stage reads these and writes the database, DEF,
# netlist and parasitics of the ECO revision.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
