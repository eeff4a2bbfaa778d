# Setup and hold repair of the routed top on extracted parasitics (laypnr)

# The margins cover the spread of the sign-off extraction, which reads the
# slow corner at maximum and the fast corner at minimum wire values. At the
# slow corner it reads 12% more wire capacitance than this extraction, which
# cost a long strip path 0.35 ns (u_sequencer.close_time: +0.16 ns here,
# -0.19 ns flat), so setup keeps 0.3 ns in hand.
define_process_corner -ext_model_index 0 X

# The repair skips the edges of nets that case analysis holds constant. A
# branch of the scan enable, 2,600 um along the strip from one inverter to
# the broadcast's clock gates, so came out at 2.64 ns at sign-off, over
# Liberty's 2.5 ns. The enable and test mode are freed for this repair, and
# edges are held to 1.5 ns.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition 1.5 [current_design]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 0.3 -hold_margin 0.1
report_worst_slack -max
report_worst_slack -min
