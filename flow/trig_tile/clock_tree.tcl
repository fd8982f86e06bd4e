# Port budgets count from the mean register clock once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
