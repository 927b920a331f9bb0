# ============================================================================
# report_placement.tcl  Timing and DEF of the placed design
# ============================================================================

# Setup at the slow corner and hold at both, on placement parasitics, with
# the worst paths for the RTL owners. The DEF is for tools that cannot read
# the database.

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

set summary [format "%-22s %9.1f\n%-22s %9.1f\n%-22s %9.1f\n%-22s %9.1f" \
  "setup wns slow (ps)" [worst_slack -max -corner slow] \
  "setup tns slow (ps)" [total_negative_slack -max -corner slow] \
  "hold wns slow (ps)"  [worst_slack -min -corner slow] \
  "hold wns fast (ps)"  [worst_slack -min -corner fast]]
puts $summary

set channel [open $report_file w]
puts $channel $summary
close $channel

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $report_file
report_checks -corner slow -path_delay max -format end -group_path_count 200 >> $report_file
report_design_area >> $report_file

write_def $::env(RESULTS_DIR)/3_place.def
