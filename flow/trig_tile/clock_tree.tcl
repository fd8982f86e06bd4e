source [file join [file dirname [info script]] ../common/report.tcl]

# Port budgets count from the mean register clock once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage cts_built
repair_timing_helper

# downsizing on paths with slack, then timing again
source [file join [file dirname [info script]] ../common/downsize.tcl]
downsize_cells $::env(DOWNSIZE_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN)
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_stage cts
