# ============================================================================
# loop_paths.tcl  Worst paths of the slice's pick loop
# ============================================================================

# Routed slice and its extraction at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Rising clock arrival at a register's clock pin at the slow corner
proc clock_at {pin kind} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "loop paths: no core_clk arrival at [get_full_name $pin]"
  }
  expr {$kind eq "late" ? $late : $early}
}

# The loop's registers are the arbiter's (u_pick) and the queue table's
# ready, count and round-robin state that the grant updates.
set pick  [all_registers -cells -rise_clock core_clk]
set pick  [lsearch -all -inline -glob [lmap cell $pick { get_full_name $cell }] u_pick.*]
set table [lmap cell [all_registers -cells -rise_clock core_clk] { get_full_name $cell }]
set table [lsearch -all -inline -regexp $table {^u_queue_table\.(ready|count|head|last)}]
if {![llength $pick] || ![llength $table]} { error "loop paths: no pick or queue table registers" }

set report [open $::env(LOOP_REPORT) w]
puts $report [format "%-22s %9s %9s %9s %9s  %s" group slack_ps launch_ps capture_ps skew_ps path]
foreach {label from to} [list \
    "pick to pick"   $pick  $pick \
    "pick to table"  $pick  $table \
    "table to pick"  $table $pick] {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max \
               -corner slow -group_path_count 1]
  if {![llength $paths]} { error "loop paths: no path $label" }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_clock [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
  set end_clock [get_property $path endpoint_clock_pin]
  set launch [clock_at $start_clock late]
  set capture [clock_at $end_clock early]
  puts $report [format "%-22s %9.1f %9.1f %9.1f %9.1f  %s -> %s" $label [get_property $path slack] \
    $launch $capture [expr {$launch - $capture}] [get_full_name $start] [get_full_name $end]]
}
close $report

report_checks -from [get_cells $pick] -to [get_cells [concat $pick $table]] -path_delay max \
  -corner slow -format full_clock_expanded -digits 1
