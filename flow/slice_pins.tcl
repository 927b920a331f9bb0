# ============================================================================
# slice_pins.tcl  Pin sides of the slice
# ============================================================================

# Every signal pin lies on the spine edge, which is the south edge in the
# master orientation. The clock pin is fixed at the middle of that edge.
# Data inputs take the west half and data outputs the east half. The scan
# pins may go anywhere on the edge, so that each lands beside the end of
# its chain. The pin placer orders the pins within their stretch for wire
# length after the first placement.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle [expr {$die_width / 2}]
set edge $::env(SLICE_PIN_EDGE)
if {$edge ni {bottom top}} {
  error "slice pins: SLICE_PIN_EDGE must be bottom or top, not $edge"
}

# Clock pin
set edge_y [expr {$edge eq "bottom" ? 0.0 : $die_height}]
place_pin -pin_name clk -layer M5 -location [list $middle $edge_y] -pin_size {0.024 0.8} \
  -force_to_die_boundary

# Signal pins
set scan_pins {}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk"} {
    continue
  } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
    lappend scan_pins $name
  } elseif {$direction eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}

set gap 2.0
set_io_pin_constraint -pin_names $inputs    -region $edge:0-[expr {$middle - $gap}]
set_io_pin_constraint -pin_names $outputs   -region $edge:[expr {$middle + $gap}]-$die_width
set_io_pin_constraint -pin_names $scan_pins -region $edge:*
