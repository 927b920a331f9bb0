# ============================================================================
# slice_timing.tcl  Extracted timing of the routed slice, one mode
# ============================================================================

# Design and parasitics, read for each corner by name
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(TIMING_DATABASE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(TIMING_SPEF)
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Summary and paths
set mode [lindex [split [file tail $::env(TIMING_SDC)] .] 1]
set report_file $::env(REPORTS_DIR)/6_timing_$mode.rpt
set summary [format "%-34s %9.1f\n%-34s %9.1f\n%-34s %9.1f\n%-34s %9.1f\n%-34s %9.1f\n%-34s %9.1f" \
  "setup wns slow (ps)"                [worst_slack -max -corner slow] \
  "setup tns slow (ps)"                [total_negative_slack -max -corner slow] \
  "hold wns slow (ps)"                 [worst_slack -min -corner slow] \
  "hold wns fast (ps)"                 [worst_slack -min -corner fast] \
  "mean register clock arrival slow (ps)" [mean_clock_arrival core_clk slow] \
  "mean register clock arrival fast (ps)" [mean_clock_arrival core_clk fast]]
puts "$mode:\n$summary"

set channel [open $report_file w]
puts $channel $summary
close $channel
report_clock_latency -corner slow -digits 1 >> $report_file
report_clock_latency -corner fast -digits 1 >> $report_file
report_clock_skew -corner slow -digits 1 >> $report_file
report_clock_skew -hold -corner fast -digits 1 >> $report_file
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -corner slow -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $report_file
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
