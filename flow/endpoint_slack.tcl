# ============================================================================
# endpoint_slack.tcl  Worst slack at named register endpoints
# ============================================================================

# Design and parasitics, read for each corner by name
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

proc worst {pin delay corner} {
  set slack {}
  foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner \
                  -group_path_count 100 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} { return - }
  format %.1f $slack
}

# Endpoints by register name, unescaped, each D pin of a match
set report [open $::env(SLACK_REPORT) w]
puts $report [format "%-46s %12s %12s" endpoint "setup slow" "hold fast"]
foreach pattern $::env(SLACK_ENDPOINTS) {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {![string match $pattern $plain] || [$inst findITerm D] eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    puts $report [format "%-46s %12s %12s" $plain/D [worst $pin max slow] [worst $pin min fast]]
    incr found
  }
  if {$found == 0} { error "endpoint slack: no register matches $pattern" }
}
close $report
