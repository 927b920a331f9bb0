# ============================================================================
# timer_spread.tcl  Endpoint slacks as the flow's timer reads them
# ============================================================================

# Design as a stage of the flow left it: the database and the constraints
# that the stage wrote, with global-route parasitics or the stage's SPEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPREAD_STAGE).odb $::env(SPREAD_STAGE).sdc
set_propagated_clock [all_clocks]

if {$::env(SPREAD_PARASITICS) eq "global_route"} {
  if {![grt::have_routes]} { error "timer spread: $::env(SPREAD_STAGE).odb holds no global routes" }
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPREAD_PARASITICS)
  }
}

# Every setup endpoint at the slow corner and hold endpoint at the fast one
set report [open $::env(SPREAD_REPORT) w]
puts $report "check\tcorner\tslack_ps\tendpoint\tstartpoint\tstart_ps\tarrival_ps\trequired_ps"
foreach {delay check corner} {max setup slow min hold fast} {
  set count 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
    set first [get_property [lindex [get_property $path points] 0] arrival]
    puts $report [format "%s\t%s\t%.2f\t%s\t%s\t%.2f\t%.2f\t%.2f" $check $corner \
      [get_property $path slack] $end $start $first [get_property $path arrival] [get_property $path required]]
    incr count
  }
  if {$count == 0} { error "timer spread: no $check endpoint at $corner" }
  puts "timer spread: $count $check endpoints at $corner"
}
close $report
