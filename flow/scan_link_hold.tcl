# ============================================================================
# scan_link_hold.tcl  Hold cells on short scan links before repair
# ============================================================================

# Every scan input whose hold slack is below the repair margin, plus
# SCAN_LINK_HOLD_EXTRA_PS, gets a hold cell of the HB family in front of
# it, the smallest that covers the shortfall. The HB cells carry about
# twice the fast-corner delay per um2 of BUFx2 and stay barred for the
# repair. Two passes are made, and the repair takes whatever is left.
# Leave the extra at 0: on the slice 4 ps more put cells on 215 links
# instead of 104, most of which the repair would not have padded.
#
# The delays of SCAN_LINK_HOLD_CELLS are each cell's fast-corner delay into
# one scan input, less 5% for the early derate. The hook sources this file
# inside a proc, so the work runs in procs of their own namespace.

namespace eval scan_link_hold {
  variable cells [expr {[info exists ::env(SCAN_LINK_HOLD_CELLS)] ? $::env(SCAN_LINK_HOLD_CELLS) :
    "HB1xp67_ASAP7_75t_R:16 HB2xp67_ASAP7_75t_R:23 HB3xp67_ASAP7_75t_R:30 HB4xp67_ASAP7_75t_R:38"}]
  variable extra_ps [expr {[info exists ::env(SCAN_LINK_HOLD_EXTRA_PS)] ? $::env(SCAN_LINK_HOLD_EXTRA_PS) : 0.0}]
}

# Cells for a shortfall in ps: the smallest that covers it, or the largest
# as often as needed
proc scan_link_hold::cells_for {shortfall} {
  variable cells
  set picked {}
  while {$shortfall > 0} {
    set cell ""
    foreach entry $cells {
      lassign [split $entry :] name delay
      set cell $name
      set covered $delay
      if {$delay >= $shortfall} break
    }
    lappend picked $cell
    set shortfall [expr {$shortfall - $covered}]
  }
  return $picked
}

proc scan_link_hold::run {} {
  variable extra_ps
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set target [expr {$::env(HOLD_SLACK_MARGIN) + $extra_ps}]

  set scan_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend scan_pins $pin }
  }

  set count 0
  set area 0.0
  set links 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set short {}
    foreach pin $scan_pins {
      set slack [get_property $pin slack_min]
      if {$slack < $target} { lappend short [list $pin $slack] }
    }
    if {![llength $short]} break
    if {$pass == 1} { set links [llength $short] }

    foreach entry $short {
      lassign $entry pin slack
      set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm SI]
      lassign [$iterm getAvgXY] found x y
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      foreach cell [cells_for [expr {$target - $slack}]] {
        set name scan_hold_$count
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
          -buffer_name $name -net_name ${name}_net
        set master [[ord::get_db] findMaster $cell]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
      }
    }
    puts [format "scan link hold: pass %d, %d scan inputs below %.1f ps" $pass [llength $short] $target]
  }
  estimate_parasitics -placement
  puts [format "scan link hold: %d cells, %.3f um2, on %d scan links" $count $area $links]
}

scan_link_hold::run
