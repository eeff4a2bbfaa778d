# Chain partition, functional mode

# core clock
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan is off in functional mode, so the enable and test mode are held low.
# Capture is timed here as well, since it runs at the functional clock with
# the enable low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ports
source constraints/smap_chain.budgets_v3.sdc

# scan ports, version 3 of the budgets, from the first flat run at 6.25 ns:
# the neighbour's last scan register arrives at 4.64 ns, and in capture the
# next partition's first scan register leaves 1.18 ns to the outside
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max 4.85 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 1.4 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]
