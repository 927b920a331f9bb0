# ============================================================================
# txr_top.func.sdc  Functional-mode constraints of the top
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The period follows the speed grade: 1000 ps, or CORE_PERIOD_PS where the
# build or the sign-off mode sets it (909 ps for the 1.1 GHz grade g11).
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# csr_clk is core_clk behind the CSR clock gate, whose enable opens on
# alternate cycles: one high phase of core_clk in every two cycles, with its
# rising edges on those of core_clk. The generated clock sits on the gate's
# output pin so that the tree behind it counts in csr_clk's latency.
create_generated_clock -name csr_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_csr_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [get_clocks {core_clk csr_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk csr_clk}]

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
# Functional mode: the reset synchronizers are in use, every scan flop takes
# D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------
# Every budget keeps its share of the cycle at each grade, given here in
# thousandths and rounded up to the picosecond: 450 of 1000 ps is 410 of
# 909 ps.
proc cycle_share {period thousandths} {
  expr {($period * $thousandths + 999) / 1000}
}
set csr_period [expr {2 * $core_period}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set miss_inputs [get_ports {miss_valid miss_data[*]}]
set_input_delay  {*}$core_outside -max [cycle_share $core_period 450] $miss_inputs
set_input_delay  {*}$core_outside -min 0   $miss_inputs
set_output_delay {*}$core_outside -max [cycle_share $core_period 450] [get_ports miss_ready]
set_output_delay {*}$core_outside -min 0   [get_ports miss_ready]

set cpl_inputs [get_ports {cpl_valid cpl_tag[*]}]
set_input_delay  {*}$core_outside -max [cycle_share $core_period 400] $cpl_inputs
set_input_delay  {*}$core_outside -min 0   $cpl_inputs

set inv_inputs [get_ports {inv_valid inv_queue[*]}]
set_input_delay  {*}$core_outside -max [cycle_share $core_period 400] $inv_inputs
set_input_delay  {*}$core_outside -min 0   $inv_inputs
set_output_delay {*}$core_outside -max [cycle_share $core_period 400] [get_ports inv_ready]
set_output_delay {*}$core_outside -min 0   [get_ports inv_ready]

set refetch_outputs [get_ports {refetch0_valid refetch0_data[*] refetch1_valid refetch1_data[*]}]
set refetch_inputs  [get_ports {refetch0_credit refetch1_credit}]
set_output_delay {*}$core_outside -max [cycle_share $core_period 500] $refetch_outputs
set_output_delay {*}$core_outside -min 0   $refetch_outputs
set_input_delay  {*}$core_outside -max [cycle_share $core_period 450] $refetch_inputs
set_input_delay  {*}$core_outside -min 0   $refetch_inputs

set_output_delay {*}$core_outside -max [cycle_share $core_period 500] [get_ports csr_phase]
set_output_delay {*}$core_outside -min 0   [get_ports csr_phase]

# ----------------------------------------------------------------------------
# Port budgets on csr_clk
# ----------------------------------------------------------------------------
set csr_outside [at_mean_arrival csr_clk]

set axil_inputs  [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" axil_*]
set_input_delay  {*}$csr_outside -max [cycle_share $csr_period 450] $axil_inputs
set_input_delay  {*}$csr_outside -min 0   $axil_inputs
set_output_delay {*}$csr_outside -max [cycle_share $csr_period 450] $axil_outputs
set_output_delay {*}$csr_outside -min 0   $axil_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and csr_rst_n are asynchronous and enter two-stage synchronizers,
# so they have no clocked budget and no hold check. The maximum delay keeps
# the wire from each pin to its first stage within one core_clk cycle.
set reset_inputs [get_ports {core_rst_n csr_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan chain ports
# ----------------------------------------------------------------------------
# Each chain runs from its scan_in pin on the east edge to its slice and
# back to its scan_out pin, so the first and last links are long wires.
# scan_en = 0 deselects the SI pins in this mode and scan_out is not looked
# at, so only their setup is false here. Hold stays checked, and both are
# held to 2000 ps in the shift-mode constraints.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 500 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 500 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to   $scan_outputs
