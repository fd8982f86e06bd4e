source [file join [file dirname [info script]] ../common/scan.tcl]

# The pins are fixed, so the stock step placed nothing: a quick placement gives the chain order.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set chains [stitch_scan_chains scan_in scan_out $::env(SCAN_CHAIN_LIMIT) $::env(REPORTS_DIR)/scan_chains.txt]
puts "scan stitch: [llength [scan_flops]] flops in $chains chains"

set buffers [buffer_tree scan_en $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_FANOUT) scan_en_tree]
global_connect
puts "scan enable: $buffers buffers"
