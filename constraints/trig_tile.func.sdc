# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
# Shift has a mode of its own, so functional timing holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# band samples, west edge
set band_inputs [get_ports {band_valid band_data[*]}]
set_input_delay {*}$outside -max 415 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs

# configuration port and reset, east edge
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] rst_n}]
set_input_delay {*}$outside -max 400 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

set config_outputs [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -max 400 $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# hits, east edge
set hit_outputs [get_ports {hit_valid[*] hit_index[*]}]
set_output_delay {*}$outside -max 400 $hit_outputs
set_output_delay {*}$outside -min 0 $hit_outputs

# scan chains, west edge
set_input_delay {*}$outside -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
