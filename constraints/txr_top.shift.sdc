# ============================================================================
# txr_top.shift.sdc  Scan-shift constraints of the top
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# csr_clk does not exist in this mode: the CSR clock gate is held open by its
# test enable, so the CSR registers shift on core_clk.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift mode: scan_mode bypasses the reset synchronizers and holds both
# resets inactive, every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The tester drives and samples every pin 2000 ps from the clock at the
# 10000 ps shift period, scan pins and the idle functional pins alike.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set scan_inputs [get_ports {scan_in[*]}]
set data_inputs [get_ports {miss_valid miss_data[*] cpl_valid cpl_tag[*]
                            inv_valid inv_queue[*] refetch0_credit refetch1_credit}]
set axil_inputs [get_ports -filter "direction == input" axil_*]
set all_data_inputs [concat $scan_inputs $data_inputs $axil_inputs]
set_input_delay {*}$outside -max 2000 $all_data_inputs
set_input_delay {*}$outside -min 0    $all_data_inputs

set scan_outputs [get_ports {scan_out[*]}]
set data_outputs [get_ports {miss_ready inv_ready refetch0_valid refetch0_data[*]
                             refetch1_valid refetch1_data[*] csr_phase}]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set all_data_outputs [concat $scan_outputs $data_outputs $axil_outputs]
set_output_delay {*}$outside -max 2000 $all_data_outputs
set_output_delay {*}$outside -min 0    $all_data_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The reset pins still reach the first synchronizer stages, asynchronously
# and without a hold check. The maximum delay bounds that wire as in the
# functional mode.
set reset_inputs [get_ports {core_rst_n csr_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
