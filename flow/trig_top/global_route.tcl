source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] ../common/report.tcl]

report_stage global_route
lassign [sram_input_buffers] buffers inputs
puts "global route: SRAM inputs buffered by $buffers cells on $inputs inputs"
