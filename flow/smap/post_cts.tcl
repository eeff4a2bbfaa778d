# Timing repair after the tree, with port budgets from the built tree

set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
