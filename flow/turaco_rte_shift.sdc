# Turaco-RTE scan shift constraints

# ps and fF, the units of the kit's Liberty
set shift_period 10000.0

# clocks, all at the shift rate
# The forwarded DAC clocks are not defined: the DAC ports are timed against core_clk.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
create_clock -name adc_fclk -period $shift_period [get_ports adc_fclk]
set_clock_uncertainty -setup 40 [get_clocks adc_fclk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Shift mode holds scan_en at 1: every flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {dac0_* dac1_* dac2_* dac_fclk*}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have a typical view only, so they carry 10% in place of 5%.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# ports, each within 40% of the period against its clock's mean arrival
source /opt/signoff/sdc.tcl
set budget [expr {0.4 * $shift_period}]
set core_clock [at_mean_arrival core_clk]
set adc_clock [at_mean_arrival adc_fclk]
set register_clock [at_mean_arrival reg_clk]

# ADC lane
set adc_lane [get_ports {adc_i[*] adc_q[*]}]
set_input_delay {*}$adc_clock -max $budget $adc_lane
set_input_delay {*}$adc_clock -min 0 $adc_lane

# DAC lanes and their clock outputs, against core_clk
set dac_lanes [get_ports {dac0_* dac1_* dac2_* dac_fclk*}]
set_output_delay {*}$core_clock -max $budget $dac_lanes
set_output_delay {*}$core_clock -min 0 $dac_lanes

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max $budget $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max $budget $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan chains: 0 to 5 on core_clk, 6 on adc_fclk, 7 on reg_clk
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -max $budget $scan_core
set_input_delay {*}$core_clock -min 0 $scan_core
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -max $budget $scan_core
set_output_delay {*}$core_clock -min 0 $scan_core
set_input_delay {*}$adc_clock -max $budget [get_ports {scan_in[6]}]
set_input_delay {*}$adc_clock -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$adc_clock -max $budget [get_ports {scan_out[6]}]
set_output_delay {*}$adc_clock -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$register_clock -max $budget [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max $budget [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# reset
# rst_n is asynchronous to every clock and enters each domain through its own
# synchroniser: bound its wire to one core_clk period, and check no hold.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# elastic buffer, adc_fclk to core_clk
# The functional crossings stay bounded in shift too, as the chains do not cross
# domains: one core_clk period, no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks adc_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_fclk] -to [get_clocks core_clk]

# register port, reg_clk to core_clk
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# register port, core_clk to reg_clk
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
