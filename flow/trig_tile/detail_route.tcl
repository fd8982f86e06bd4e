source [file join [file dirname [info script]] ../common/report.tcl]

estimate_parasitics -global_routing
report_stage detail_route
