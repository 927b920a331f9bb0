# ============================================================================
# level_views.tcl  Abstract and timing view of a routed level
# ============================================================================

# One corner is loaded in each session, because with several loaded every
# view takes the slow clock-to-output. The constraints have no
# set_driving_cell, which the model would otherwise count into every arc.

# Design and parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_DATABASE)
read_spef $::env(RESULTS_DIR)/$::env(VIEWS_SPEF)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Timing view
# Timer settings of the views, where a level's settings name a file
if {[info exists ::env(VIEWS_TIMER_TCL)]} {
  source $::env(VIEWS_TIMER_TCL)
}

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
puts [format "views: %s, mean register clock arrival %.1f ps" $corner [mean_clock_arrival core_clk]]
write_timing_model -corner $corner $views/$::env(DESIGN_NAME)_$corner.lib

# The abstract blocks the layers that the level occupies, so the slice's
# abstract leaves M7 free for the top.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
