# Turaco-RTE functional constraints

# ps and fF, the units of the kit's Liberty
set core_period 801.282
set adc_period 1602.564
set reg_period 10000.0

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]

# ADC forwarded clock, both edges used
create_clock -name adc_fclk -period $adc_period [get_ports adc_fclk]
set_clock_uncertainty -setup 40 [get_clocks adc_fclk]

# register clock
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]

# forwarded DAC clocks
# Each is defined on its output port, not on the divider flop's output, so that the
# clock tree builder sees no generated clock inside the core_clk tree. Edges 2, 4
# and 6 are core_clk's falling edges, which clock the divider flop.
foreach lane {0 1 2} {
    create_generated_clock -name dac_fclk$lane -source [get_ports core_clk] \
        -edges {2 4 6} [get_ports "dac_fclk\[$lane\]"]
}
set_clock_uncertainty -setup 25 [get_clocks dac_fclk*]

# hold margin
set_clock_uncertainty -hold 8 [all_clocks]

# test inputs
# Functional mode holds scan shift off; the shift mode's own file sets it to 1.
set_case_analysis 0 [get_ports scan_en]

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

# ADC lane, against adc_fclk at the pins
# Data are valid from 260 ps before to 260 ps after each edge (UI 801.282 ps).
set adc_lane [get_ports {adc_i[*] adc_q[*]}]
set_input_delay -clock adc_fclk -max 541.282 $adc_lane
set_input_delay -clock adc_fclk -min 260 $adc_lane
set_input_delay -clock adc_fclk -clock_fall -add_delay -max 541.282 $adc_lane
set_input_delay -clock adc_fclk -clock_fall -add_delay -min 260 $adc_lane

# DAC lanes, against each forwarded clock at its pin
# 200 ps setup and hold at the DAC plus 50 ps of top wiring: every bit switches
# within 150 ps of the midpoint between clock edges.
foreach lane {0 1 2} {
    set dac_lane [get_ports "dac${lane}_i[*] dac${lane}_q[*]"]
    set_output_delay -clock dac_fclk$lane -max 250 $dac_lane
    set_output_delay -clock dac_fclk$lane -min -250 $dac_lane
    set_output_delay -clock dac_fclk$lane -clock_fall -add_delay -max 250 $dac_lane
    set_output_delay -clock dac_fclk$lane -clock_fall -add_delay -min -250 $dac_lane
}

# register port, against the mean arrival of reg_clk
source /opt/signoff/sdc.tcl
set register_clock [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4500 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# scan ports: chains 0 to 5 on core_clk, 6 on adc_fclk, 7 on reg_clk
# They carry no function here but stay timed, so that shift paths get hold repair.
# Inputs take 10% of the period, not the shift mode's 40%: each chain starts on
# falling-edge flops, which leaves half a period from a scan input to the first flop.
set core_clock [at_mean_arrival core_clk]
set adc_clock [at_mean_arrival adc_fclk]
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_clock -max [expr {0.1 * $core_period}] $scan_core
set_input_delay {*}$core_clock -min 0 $scan_core
set scan_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $scan_core
set_output_delay {*}$core_clock -min 0 $scan_core
set_input_delay {*}$adc_clock -max [expr {0.1 * $adc_period}] [get_ports {scan_in[6]}]
set_input_delay {*}$adc_clock -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$adc_clock -max [expr {0.4 * $adc_period}] [get_ports {scan_out[6]}]
set_output_delay {*}$adc_clock -min 0 [get_ports {scan_out[6]}]
set_input_delay {*}$register_clock -max [expr {0.1 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max [expr {0.4 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]

# reset
# rst_n is asynchronous to every clock and enters each domain through its own
# synchroniser: bound its wire to one core_clk period, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# elastic buffer, adc_fclk to core_clk
# Gray write pointer into a synchroniser, FIFO words qualified by it: bound the
# wires to one core_clk period, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks adc_fclk] -to [get_clocks core_clk]

# register port, reg_clk to core_clk
# Request toggle into a synchroniser; address, data and write flag qualified by it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# register port, core_clk to reg_clk
# Acknowledge toggle and core reset state into synchronisers; read data qualified.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
