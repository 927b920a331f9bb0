# ============================================================================
# txr_slice.unmatched.sdc  Slice constraints with a dead name and a gap
# ============================================================================
# The input list names a port that the slice lacks (log_dat), and the
# outputs have no delay, so the placement check must fail on both.

create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk -max 300 [get_ports {log_dat[*]}]
set_input_delay -clock core_clk -max 300 [get_ports {rst_n log_valid fill_* inv_* release_* inspect_queue[*] out_credit scan_in[*]}]
