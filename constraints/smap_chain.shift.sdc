# Chain partition, scan shift

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds the scan enable and test mode high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ports, with the functional budgets
source constraints/smap_chain.budgets_v3.sdc

# scan chains, version 3 of the budgets, from the first flat run at 6.25 ns:
# the last partition drives the top's scan_out port with no register between,
# so its output carries the tester's 10 ns and the wire (10.71 ns measured)
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 4.85 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 10.95 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
