# ============================================================================
# slice_grt_post_b.tcl  Slew repair after hold repair at global route
# ============================================================================

# The bank clocks arrive after the gates, so hold at the shared write pins
# of the four banks needs more delay than in the base. Hold repair at
# global route pads those nets with small buffers that then drive every
# bank across the slice (470 ps of slew against 320). Slew is repaired once
# more after hold repair, and hold again after that.
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

report_check_types -max_slew -max_capacitance -violators
