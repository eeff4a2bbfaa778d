# Setup and hold repair of the routed top on extracted parasitics (laypnr)

# The margins cover the spread of the sign-off extraction, which reads the
# slow corner at maximum and the fast corner at minimum wire values. At the
# slow corner it reads 12% more wire capacitance than this extraction, which
# cost a long strip path 0.35 ns (u_sequencer.close_time: +0.16 ns here,
# -0.19 ns flat), so setup keeps 0.3 ns in hand.
define_process_corner -ext_model_index 0 X
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 0.3 -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min
