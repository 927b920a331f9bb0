# ============================================================================
# write_abstract.tcl  Slice abstract and timing view for one corner
# ============================================================================

# The top places the slice as a block. Its LEF blocks the slice's own layers
# (M1 to M6) and leaves M7 to the top. The timing view is written in a
# session that holds one corner alone, because with several corners loaded
# every view takes the slow clock-to-output. The constraints are the slice's
# functional ones without set_driving_cell, which the view would otherwise
# count into every arc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_DATABASE)
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views

# The timing model carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
