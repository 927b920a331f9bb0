# ============================================================================
# top_pins.tcl  Pin sides of the top
# ============================================================================

# Clock and resets enter at the southwest corner, beside the host clock
# generator. Completions and invalidations come in on the west edge at spine
# height, the fetcher's miss and refetch pins sit on the south edge at the
# middle channel, the AXI4-Lite pins and csr_phase on the north edge at the
# middle channel, and the scan pins on the east edge at spine height. The
# spine is the band between the two slice rows, found from their places.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set middle [expr {$die_width / 2}]

# Spine band
set spine_low 0
set spine_high $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "txr_slice"} continue
  set box [$inst getBBox]
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {$low > $die_height / 2} {
    set spine_high [expr {min($spine_high, $low)}]
  } else {
    set spine_low [expr {max($spine_low, $high)}]
  }
}
set spine [format "%.3f-%.3f" [expr {$spine_low + 1.0}] [expr {$spine_high - 1.0}]]

# Clock and resets, fixed in the corner
set corner_y 2.0
foreach name {core_clk core_rst_n csr_rst_n} {
  place_pin -pin_name $name -layer M4 -location [list 0 $corner_y] -pin_size {0.8 0.024} \
    -force_to_die_boundary
  set corner_y [expr {$corner_y + 1.0}]
}

# Interfaces
proc ports_like {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}
set half_channel_band 30.0
set fetcher_band [format "%.3f-%.3f" [expr {$middle - $half_channel_band}] [expr {$middle + $half_channel_band}]]
set csr_band     [format "%.3f-%.3f" [expr {$middle - 40.0}] [expr {$middle + 40.0}]]

set_io_pin_constraint -pin_names [ports_like {cpl_* inv_*}]          -region left:$spine
set_io_pin_constraint -pin_names [ports_like {miss_* refetch*}]      -region bottom:$fetcher_band
set_io_pin_constraint -pin_names [ports_like {axil_* csr_phase}]     -region top:$csr_band
set_io_pin_constraint -pin_names [ports_like {scan_*}]               -region right:$spine
