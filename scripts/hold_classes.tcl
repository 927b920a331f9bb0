# ============================================================================
# hold_classes.tcl  Hold buffers and worst hold path by path class
# ============================================================================

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "hold classes: FAIL, missing $what: [expr {$path eq "" ? "not given" : $path}]"
    exit 1
  }
}

# Design
foreach library $::env(HOLD_LIBERTY) {
  need_file $library library
  read_liberty $library
}
need_file $::env(HOLD_DATABASE) "layout database"
need_file $::env(HOLD_SPEF) parasitics
need_file $::env(HOLD_SDC) constraints
read_db $::env(HOLD_DATABASE)
read_spef $::env(HOLD_SPEF)
source $::env(HOLD_SDC_HELPER)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)

# The slice's blocks are its ring macros, and its flop to flop class is
# named for the level.
if {[$block getName] eq "txr_slice"} {
  set classes {scan_in ports macros flops}
  set class_names [dict create slices macros spine flops]
  set block_master fakeregfile_128x64
  set quiet_inputs {clk scan_en}
} else {
  set classes {scan_in axil ports slices spine}
  set class_names [dict create]
  set block_master txr_slice
  set quiet_inputs {core_clk core_rst_n csr_rst_n scan_mode scan_en}
}

# ----------------------------------------------------------------------------
# Buffers by class
# ----------------------------------------------------------------------------
# A hold buffer is classed by the ends of the buffer chain that holds it: the
# driver found upward and the loads found downward through buffers.
proc data_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clk* [$inst getName]]}
}

proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[data_buffer $inst]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
        continue
      }
      lappend loads [list pin $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc chain_driver {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {none} }
    set inst [$driver getInst]
    if {![data_buffer $inst]} { return [list pin $inst [[$driver getMTerm] getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

# A buffer whose loads are all scan inputs serves the shift paths alone. One
# that also reaches functional loads is classed by those.
proc buffer_class {inst} {
  set source [chain_driver [[$inst findITerm A] getNet]]
  set loads {}
  foreach load [chain_loads [[$inst findITerm Y] getNet]] {
    if {[lindex $load 0] eq "pin" && [lindex $load 2] eq "SI"} continue
    lappend loads $load
  }
  if {![llength $loads]} { return scan_in }
  if {[lindex $source 0] eq "port"} {
    if {[string match axil_* [lindex $source 1]]} { return axil }
    return ports
  }
  foreach load $loads {
    if {[lindex $load 0] eq "port"} { return ports }
  }
  set ends $loads
  if {[lindex $source 0] eq "pin"} { lappend ends $source }
  foreach end $ends {
    if {[lindex $end 0] eq "pin" && [[[lindex $end 1] getMaster] isBlock]} { return slices }
  }
  return spine
}

set counts [dict create]
foreach class $classes { dict set counts $class 0 }
set total 0
set scan_buffers {}

# The cells of the scan link hold step count with the repair's buffers.
foreach inst [$block getInsts] {
  if {![regexp {^(hold[0-9]+|scan_hold_[0-9]+)$} [$inst getName]]} continue
  set class [buffer_class $inst]
  if {[dict exists $class_names $class]} { set class [dict get $class_names $class] }
  dict incr counts $class
  incr total
  if {$class eq "scan_in"} { lappend scan_buffers $inst }
}

# Scan link of each scan buffer: its master and area, the driver of its
# chain and the scan inputs that the chain reaches
proc end_name {end} {
  if {[lindex $end 0] eq "port"} { return [lindex $end 1] }
  if {[lindex $end 0] eq "pin"} { return "[[lindex $end 1] getName]/[lindex $end 2]" }
  return -
}

if {[info exists ::env(HOLD_LINKS)] && $::env(HOLD_LINKS) ne ""} {
  set dbu [$block getDefUnits]
  set links [open $::env(HOLD_LINKS) w]
  puts $links [join {buffer master area_um2 driver loads} \t]
  foreach inst $scan_buffers {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set driver [chain_driver [[$inst findITerm A] getNet]]
    set loads [lmap load [chain_loads [[$inst findITerm Y] getNet]] { end_name $load }]
    puts $links [join [list [$inst getName] [$master getName] [format %.5f $area] [end_name $driver] [join $loads ,]] \t]
  }
  close $links
}

# ----------------------------------------------------------------------------
# Worst hold path by class
# ----------------------------------------------------------------------------
set inputs [get_ports -filter "direction == input" *]
set axil_inputs {}
set other_inputs {}
foreach port $inputs {
  set name [get_full_name $port]
  if {[string match axil_* $name]} {
    lappend axil_inputs $port
  } elseif {$name ni $quiet_inputs} {
    lappend other_inputs $port
  }
}
set outputs [get_ports -filter "direction == output" *]
set slice_inputs {}
set slice_outputs {}
foreach cell [get_cells -filter "ref_name == $block_master" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[string match *clk [get_property $pin lib_pin_name]]} continue
    if {[get_property $pin direction] eq "input"} { lappend slice_inputs $pin } else { lappend slice_outputs $pin }
  }
}
set scan_pins {}
set data_pins {}
foreach pin [all_registers -data_pins] {
  set cell [get_property $pin lib_pin_name]
  if {$cell eq "SI"} { lappend scan_pins $pin } elseif {$cell eq "D"} { lappend data_pins $pin }
}
set register_clocks [all_registers -clock_pins]

# Worst path and failing ends for one set of report_checks arguments
proc worst_hold {args} {
  with_output_to_variable text { report_checks -path_delay min -group_path_count 1 -digits 2 {*}$args }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {\n\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
    return {}
  }
  with_output_to_variable ends { report_checks -path_delay min -format end -group_path_count 100000 -slack_max 0 {*}$args }
  set failing [regexp -all -line {\(VIOLATED\)} $ends]
  list $slack $start $end $failing
}

set queries [dict create \
  scan_in [list [list -to $scan_pins]] \
  axil    [list [list -from $axil_inputs]] \
  ports   [list [list -from $other_inputs] [list -to $outputs]] \
  slices  [list [list -from $slice_outputs] [list -to $slice_inputs]] \
  spine   [list [list -from $register_clocks -to $data_pins]]]
dict set queries macros [dict get $queries slices]
dict set queries flops [dict get $queries spine]

set out [open $::env(HOLD_OUT) w]
puts $out [join {mode corner class buffers worst_ps failing start end} \t]
foreach class $classes {
  set best {}
  set failing 0
  foreach query [dict get $queries $class] {
    if {![llength [lindex $query 1]]} continue
    set found [worst_hold {*}$query]
    if {![llength $found]} continue
    incr failing [lindex $found 3]
    if {![llength $best] || [lindex $found 0] < [lindex $best 0]} { set best $found }
  }
  if {[llength $best]} {
    lassign $best slack start end
  } else {
    lassign {- - "not timed"} slack start end
  }
  puts $out [join [list $mode $corner $class [dict get $counts $class] $slack $failing $start $end] \t]
  puts [format "hold classes %s %s: %-8s %5d buffers, worst %8s ps, %4d failing, %s -> %s" \
    $mode $corner $class [dict get $counts $class] $slack $failing $start $end]
}
close $out
puts "hold classes: $total hold buffers"
