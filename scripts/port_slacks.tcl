# ============================================================================
# port_slacks.tcl  Worst setup and hold slack at every port
# ============================================================================

# Writes one line per port and side: port, direction, max or min, and the
# worst slack in ps, or none where no path is timed. Returns the same as a
# dict keyed by port and side.
proc write_port_slacks {path} {
  set found {}
  set handle [open $path w]
  foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    if {[sta::is_clock_src [sta::get_port_pin $object]]} continue
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set slack none
      foreach end [find_timing_paths -path_delay $side $option $object] {
        set value [format %.3f [expr {[$end slack] * 1e12}]]
        if {$slack eq "none" || $value < $slack} { set slack $value }
      }
      dict set found [list $port $side] [list $direction $slack]
      puts $handle "$port\t$direction\t$side\t$slack"
    }
  }
  close $handle
  return $found
}
