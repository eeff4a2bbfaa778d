# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the port registers, so
# the mode SDC is read again once the tree stands and its delays take a
# reference pin. SDC_FILE is gone by this step, hence a name of our own.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
