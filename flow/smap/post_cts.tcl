# Timing repair after the tree, with port budgets from the built tree

set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
estimate_parasitics -placement
report_clock_skew

# Setup only. On placement wires the east feedthrough registers read their
# clock about 0.5 ns later than the routed tree delivers it, and a hold
# repair here filled the partition's ft_out budget with delay cells that the
# routed design does not need. Hold is repaired from global routing on.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
