# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its derate is doubled to 10%, on its setup and hold
# checks as well as on its read delay.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# test control
# Shift has a mode of its own, so functional timing holds scan_en low.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean register clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set port_outside [at_mean_arrival reg_clk]

# band samples, west edge
set band_inputs [get_ports {band_valid[*] band_data[*]}]
set_input_delay {*}$core_outside -max 320 $band_inputs
set_input_delay {*}$core_outside -min 0 $band_inputs

# full reconstruction, upper east edge
set recon_inputs [get_ports {recon_valid[*] recon_data[*]}]
set_input_delay {*}$core_outside -max 360 $recon_inputs
set_input_delay {*}$core_outside -min 0 $recon_inputs

# triggers and time base, lower east edge
set trigger_outputs [get_ports {trig_valid[*] trig_time[*]}]
set_output_delay {*}$core_outside -max 400 $trigger_outputs
set_output_delay {*}$core_outside -min 0 $trigger_outputs

set_input_delay {*}$core_outside -max 400 [get_ports time_clear]
set_input_delay {*}$core_outside -min 0 [get_ports time_clear]

# register port, lower east edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$port_outside -max 4500 $register_inputs
set_input_delay {*}$port_outside -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$port_outside -max 4500 $register_outputs
set_output_delay {*}$port_outside -min 0 $register_outputs

# register port crossings
# The request level crosses into clk through a three-flop synchronizer while the
# address and data registers hold still, so these paths need only settle within
# one core period and have no hold requirement.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level returns through a two-flop synchronizer while the read
# data registers hold still, so the same one-period bound applies.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# Both resets assert asynchronously and are released through a synchronizer in
# their own domain, so the wire to the synchronizer is bounded and its hold is
# left to the synchronizer.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# scan chains
# The chains are idle in this mode, and their ports take the budgets of the edge they sit
# on: the tiles' chains on the west edge, the top's own on the lower east edge.
set tile_chains [expr {8 * [llength [get_pins u_tile0/scan_in[*]]]}]
set port_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set tile_scan_in {}
set tile_scan_out {}
set own_scan_in {}
set own_scan_out {}
for {set bit 0} {$bit < $port_chain} {incr bit} {
    set owner [expr {$bit < $tile_chains ? "tile" : "own"}]
    lappend ${owner}_scan_in scan_in\[$bit\]
    lappend ${owner}_scan_out scan_out\[$bit\]
}

set_input_delay {*}$core_outside -max 320 [get_ports $tile_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $tile_scan_in]
set_output_delay {*}$core_outside -max 320 [get_ports $tile_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $tile_scan_out]

set_input_delay {*}$core_outside -max 400 [get_ports $own_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $own_scan_in]
set_output_delay {*}$core_outside -max 400 [get_ports $own_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $own_scan_out]

set_input_delay {*}$port_outside -max 4500 [get_ports scan_in\[$port_chain\]]
set_input_delay {*}$port_outside -min 0 [get_ports scan_in\[$port_chain\]]
set_output_delay {*}$port_outside -max 4500 [get_ports scan_out\[$port_chain\]]
set_output_delay {*}$port_outside -min 0 [get_ports scan_out\[$port_chain\]]
