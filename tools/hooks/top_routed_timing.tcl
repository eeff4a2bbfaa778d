# Setup and hold repair of the routed top on extracted parasitics (laypnr)

# The hold margin covers the spread of the sign-off extraction, which reads
# the slow corner at maximum and the fast corner at minimum wire values.
define_process_corner -ext_model_index 0 X
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 0.05 -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min
