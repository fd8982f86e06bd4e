source [file join [file dirname [info script]] ../common/pins.tcl]

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $dbu}]
set margin 0.5

# west edge: samples from south to north
set samples [concat [port_names band_valid] [port_names {band_data[*]}]]
place_edge_pins west M4 $samples $margin [expr {$height - $margin}]

# each chain's ports at its band of rows, where stitching starts and ends it
set scan_inputs [port_names {scan_in[*]}]
set scan_outputs [port_names {scan_out[*]}]
set chains [llength $scan_inputs]
set band [expr {$height / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    place_edge_pin west M4 [lindex $scan_inputs $chain] [expr {($chain + 0.25) * $band}]
    place_edge_pin west M4 [lindex $scan_outputs $chain] [expr {($chain + 0.75) * $band}]
}

# east edge: clock at the middle with the reset four tracks below, configuration under them,
# hits and scan enable over them
set middle [expr {$height / 2}]
place_edge_pin east M4 clk $middle
place_edge_pin east M4 rst_n [expr {$middle - 0.192}]

set west [concat $samples $scan_inputs $scan_outputs]
set east [drop_names [port_names *] [concat $west clk rst_n]]
set config [port_names {cfg_*}]
place_edge_pins east M4 $config $margin [expr {$middle - 0.5}]
place_edge_pins east M4 [drop_names $east $config] [expr {$middle + 0.5}] [expr {$height - $margin}]
