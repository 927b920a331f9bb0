# ============================================================================
# flat_timing.tcl  Flat timing, clock insertion and utilization of both levels
# ============================================================================

set step $::env(FLAT_STEP)
set failures {}

proc judge {passed text} {
  global failures
  if {$passed} {
    puts "$text, PASS"
  } else {
    puts "$text, FAIL"
    lappend failures $text
  }
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "flat timing: FAIL, missing $what: [expr {$path eq "" ? "not given" : $path}]"
    exit 1
  }
}

proc finish {label} {
  global failures
  if {[llength $failures]} {
    set count [llength $failures]
    puts "$label: FAIL, $count [expr {$count == 1 ? "figure" : "figures"}] out of bounds"
    exit 1
  }
  puts "$label: PASS"
}

# ============================================================================
# One level: utilization, and netlist and parasitics where needed
# ============================================================================
if {$step eq "level"} {
  set level $::env(FLAT_LEVEL)
  set out_dir $::env(FLAT_OUT)
  need_file $::env(FLAT_DATABASE) "layout database of $level"
  file mkdir $out_dir

  foreach library $::env(FLAT_SLOW_LIBERTY) {
    need_file $library "library"
    read_liberty $library
  }
  read_db $::env(FLAT_DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Utilization, fill and decap cells aside
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set areas [dict create cells 0.0 spares 0.0 taps 0.0 macros 0.0]
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* $name]} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
      lappend physical $inst
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      lappend physical $inst
    } elseif {[string match spare_* [$inst getName]]} {
      dict set areas spares [expr {[dict get $areas spares] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  set used [expr {[dict get $areas cells] + [dict get $areas spares] + [dict get $areas taps] + [dict get $areas macros]}]
  set share [expr {100.0 * $used / $core_area}]
  set limit $::env(FLAT_UTILIZATION_MAX_PCT)
  judge [expr {$share <= $limit}] [format \
    "utilization %s: %.1f%% of a %.0f um2 core (cells %.0f, spare cells %.1f, taps %.0f, macros %.0f um2), limit %s%%" \
    $level $share $core_area [dict get $areas cells] [dict get $areas spares] [dict get $areas taps] \
    [dict get $areas macros] $limit]

  # The netlist of the layout, without taps, which no library describes, or
  # fill, and with placement parasitics when no extraction exists yet.
  if {$::env(FLAT_ESTIMATE)} {
    source $::env(FLAT_RC_SCRIPT)
    estimate_parasitics -placement -spef_file $out_dir/$level.spef
  }
  foreach inst $physical {
    odb::dbInst_destroy $inst
  }
  write_verilog $out_dir/$level.v

  finish "flat level $level"
  exit 0
}

# ============================================================================
# Flat timing of one mode
# ============================================================================
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set copies $::env(FLAT_SLICE_COPIES)
set ideal [expr {$::env(FLAT_CLOCKS) eq "ideal"}]

set upper [string toupper $corner]
foreach name [list FLAT_SDC FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF_$upper FLAT_SLICE_SPEF_$upper] {
  need_file $::env($name) [string tolower [string range $name 5 end]]
}
puts "flat $mode inputs: $::env(FLAT_SOURCE)"
puts "flat $mode corner: $corner alone, its own library linked"
if {$ideal} {
  puts "flat $mode clocks: ideal because a level has no clock tree yet, and insertion and skew read 0"
} else {
  puts "flat $mode clocks: propagated through the trees of both levels"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# One corner a session, as sign-off times them. The cells link to the first
# library read, and the fast RVT library gives XOR2 and XNOR2 an unconditional
# group on each input that the slow one lacks, which a session of both
# corners drops at FF (STA-1122).
define_corners $corner
foreach library $::env(FLAT_${upper}_LIBERTY) {
  need_file $library "$corner library"
  read_liberty -corner $corner $library
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design txr_top

set slices [get_cells -hierarchical -filter "ref_name == txr_slice"]
judge [expr {[llength $slices] == $copies}] "flat $mode link: [llength $slices] slice copies, $copies expected"
if {[llength $slices] == 0} {
  finish "flat timing $mode $corner"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The top's constraints time the whole design. Each slice copy gets its
# level's parasitics under its own instance path.
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {[info exists ::env(FLAT_TIMER_TCL)] && $::env(FLAT_TIMER_TCL) ne ""} {
  source $::env(FLAT_TIMER_TCL)
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

read_spef -corner $corner $::env(FLAT_TOP_SPEF_$upper)
foreach slice $slices {
  read_spef -corner $corner -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF_$upper)
}

# A driver without parasitics must be one that no wire leaves: an open
# output of a spare cell, an output that nothing loads, or an input port
# that nothing reads. Any other means parasitics that do not fit the
# netlist, however few.
proc unannotated_class {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      return [expr {[string match spare_* [get_property [get_cells -of_objects $pin] name]] ? "spare" : "other"}]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      return "loaded"
    }
    return [expr {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] ? "tie" : "unloaded"}]
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]] == 0} {
    return "unread"
  }
  return "other"
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $annotation -> unannotated listed partial]} {
  judge 0 "flat $mode parasitics: the annotation report could not be read"
} else {
  set names [regexp -all -inline {\S+} $listed]
  if {[llength $names] != $unannotated} {
    judge 0 "flat $mode parasitics: $unannotated unannotated drivers counted, [llength $names] listed"
  }
  set counts [dict create spare 0 unloaded 0 tie 0 unread 0 loaded 0 other 0]
  set wrong {}
  foreach name $names {
    set class [unannotated_class $name]
    dict incr counts $class
    if {$class in {loaded other} && [llength $wrong] < 5} {
      lappend wrong $name
    }
  }
  set bad [expr {[dict get $counts loaded] + [dict get $counts other] + $partial}]
  judge [expr {$bad == 0}] [format \
    "flat %s parasitics: %d drivers unannotated, of which %d open spare outputs, %d unloaded outputs, %d unloaded tie cells, %d unread inputs, %d loaded and %d other; %d partly annotated%s" \
    $mode $unannotated [dict get $counts spare] [dict get $counts unloaded] [dict get $counts tie] \
    [dict get $counts unread] [dict get $counts loaded] [dict get $counts other] $partial \
    [expr {[llength $wrong] ? ", such as [join $wrong {, }]" : ""}]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc scene_slack {corner min_max} {
  set scene [sta::find_scene $corner]
  list [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]] \
       [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
}

# Setup and hold at SS, hold at FF
set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
foreach {check min_max} $checks {
  lassign [scene_slack $corner $min_max] worst total
  judge [expr {$worst >= 0}] [format "flat %s %s %s: WNS %.1f ps, TNS %.1f ps" $mode $check $corner $worst $total]
}

# Closest ends of the whole design, and the worst path in full
report_checks -path_delay [lindex $checks 1] -scenes $corner \
  -group_path_count $::env(FLAT_PATH_COUNT) -endpoint_path_count 1 -format end
report_checks -path_delay [lindex $checks 1] -scenes $corner

# ----------------------------------------------------------------------------
# Paths across the slice boundary
# ----------------------------------------------------------------------------
set boundary {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
puts "flat $mode slice boundary: [llength $boundary] pins of [llength $slices] copies, clock pins aside"
set path_count $::env(FLAT_PATH_COUNT)
foreach {check min_max} $checks {
  set ends [find_timing_paths -through $boundary -path_delay $min_max -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    judge 0 "flat $mode $check $corner across the slice boundary: no path found"
    continue
  }
  set worst 1e30
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  judge [expr {$worst >= 0}] [format "flat %s %s %s across the slice boundary: worst %.1f ps" \
    $mode $check $corner $worst]
  report_checks -through $boundary -path_delay $min_max -scenes $corner \
    -group_path_count $path_count -endpoint_path_count 1 -format end
}
report_checks -through $boundary -path_delay [lindex $checks 1] -scenes $corner

# ----------------------------------------------------------------------------
# Insertion and skew
# ----------------------------------------------------------------------------
# Latency of every flop, in the slices too, at the slow corner. Macros and
# clock gates are no sinks of the tree.
# The ring macros' view carries no macro attribute, so they are also known
# by their cell name. Without that, revision b's gated bank pins, which are
# clocked after the registers on purpose, were counted as register sinks.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match $::env(FLAT_MACRO_CELLS) [get_property $inst ref_name]]} continue
    lappend sinks $pin
  }
  return $sinks
}

# An ideal clock has no latency, whatever the wires of an unbuilt tree
# would give, so the pins are not read then.
proc latency_spread {pins} {
  global ideal
  if {$ideal || [llength $pins] == 0} {
    return [list 0.0 0.0 ""]
  }
  set latest -1e30
  set earliest 1e30
  set latest_pin ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin " at [get_full_name $pin]"
    }
    if {$arrival < $earliest} {
      set earliest $arrival
    }
  }
  list $latest $earliest $latest_pin
}

if {$mode eq "func" && $corner eq "slow"} {
  set core_sinks [clock_sinks core_clk]
  set csr_sinks [clock_sinks csr_clk]
  set csr_names [lmap pin $csr_sinks { get_full_name $pin }]
  set core_sinks [lmap pin $core_sinks {
    if {[get_full_name $pin] in $csr_names} continue
    set pin
  }]
  set in_slices [llength [lsearch -all -glob [lmap pin $core_sinks { get_full_name $pin }] *.u_slice/*]]

  lassign [latency_spread $core_sinks] latest earliest latest_pin
  set limit $::env(FLAT_CORE_INSERTION_PS)
  judge [expr {[llength $core_sinks] > 0 && $latest <= $limit}] [format \
    "flat insertion core_clk slow: %d registers (%d in slices), worst %.1f ps%s, limit %s ps" \
    [llength $core_sinks] $in_slices $latest $latest_pin $limit]
  set limit $::env(FLAT_SKEW_PS)
  judge [expr {$latest - $earliest <= $limit}] [format \
    "flat skew core_clk slow: %.1f ps (latency %.1f to %.1f ps), limit %s ps" \
    [expr {$latest - $earliest}] $earliest $latest $limit]

  lassign [latency_spread $csr_sinks] latest earliest latest_pin
  set limit $::env(FLAT_CSR_INSERTION_PS)
  judge [expr {[llength $csr_sinks] > 0 && $latest <= $limit}] [format \
    "flat insertion csr_clk slow: %d registers, worst %.1f ps%s, limit %s ps" \
    [llength $csr_sinks] $latest $latest_pin $limit]
}

finish "flat timing $mode $corner"
