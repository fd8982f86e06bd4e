source [file join [file dirname [info script]] ../common/checks.tcl]

check_flow_setup $::env(LEVEL_SDC) {VDD VSS}
