source [file join [file dirname [info script]] ../common/report.tcl]

report_stage final
