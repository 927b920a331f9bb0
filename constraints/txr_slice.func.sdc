# ============================================================================
# txr_slice.func.sdc  Functional-mode constraints of the slice
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The period follows the speed grade: 1000 ps, or CORE_PERIOD_PS where the
# build or the sign-off mode sets it (909 ps for the 1.1 GHz grade g11).
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ring macros have a typical view only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional mode: every scan flop takes D and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice pin faces a register of the top spine placed beside it. The
# top side takes 300 ps of the cycle at either grade (clock to output or
# setup, plus the short wire to the pin), so the slice keeps 1000 - 300 - 30
# = 670 ps for its own path between the pin and its first or last register,
# and 579 ps at 909 ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set reset_inputs   [get_ports rst_n]
set scan_inputs    [get_ports {scan_in[*]}]
set log_inputs     [get_ports {log_valid log_data[*]}]
set fill_inputs    [get_ports {fill_valid fill_tag[*]}]
set inv_inputs     [get_ports {inv_valid inv_queue[*]}]
set release_inputs [get_ports {release_valid release_queue[*]}]
set inspect_inputs [get_ports {inspect_queue[*]}]
set out_inputs     [get_ports out_credit]
set data_inputs    [concat $reset_inputs $scan_inputs $log_inputs $fill_inputs \
                      $inv_inputs $release_inputs $inspect_inputs $out_inputs]
set_input_delay {*}$outside -max 300 $data_inputs
set_input_delay {*}$outside -min 0   $data_inputs

set scan_outputs    [get_ports {scan_out[*]}]
set log_outputs     [get_ports log_credit]
set inspect_outputs [get_ports {inspect_state[*]}]
set out_outputs     [get_ports {out_valid out_data[*] overflow}]
set data_outputs    [concat $scan_outputs $log_outputs $inspect_outputs $out_outputs]
set_output_delay {*}$outside -max 300 $data_outputs
set_output_delay {*}$outside -min 0   $data_outputs
