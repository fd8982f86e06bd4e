source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] ../common/report.tcl]

# The constraints hold scan_en low, so the repairs so far never saw the slew of the enable
# tree or of the nets that reach scan inputs alone, while sign-off reads it. They are repaired
# once more with scan_en free, and their wires routed again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_repair.rpt
set_case_analysis 0 [get_ports scan_en]
write_guides $::env(RESULTS_DIR)/route.guide

report_stage global_route
lassign [sram_input_buffers] buffers inputs
puts "global route: SRAM inputs buffered by $buffers cells on $inputs inputs"
