# ============================================================================
# txr_slice.shift.sdc  Scan-shift constraints of the slice
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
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
# Shift mode: every scan flop takes SI and every clock gate is held open by
# its test enable, so all registers shift on core_clk.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The pins face registers of the top beside them in this mode too, so the
# functional split of 300 ps outside the slice is kept at the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set scan_inputs [get_ports {scan_in[*]}]
set data_inputs [get_ports {rst_n log_valid log_data[*] fill_valid fill_tag[*]
                            inv_valid inv_queue[*] release_valid release_queue[*]
                            inspect_queue[*] out_credit}]
set_input_delay {*}$outside -max 300 [concat $scan_inputs $data_inputs]
set_input_delay {*}$outside -min 0   [concat $scan_inputs $data_inputs]

set scan_outputs [get_ports {scan_out[*]}]
set data_outputs [get_ports {log_credit inspect_state[*] out_valid out_data[*] overflow}]
set_output_delay {*}$outside -max 300 [concat $scan_outputs $data_outputs]
set_output_delay {*}$outside -min 0   [concat $scan_outputs $data_outputs]
