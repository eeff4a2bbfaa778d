# Layout constraints of the partition: the functional mode, with the
# feedthrough and scan stages held to what the neighbours' budgets leave them
#
# The ft_out of one instance drives the ft_in of the next, so the partition's
# own part of a stage must fit the neighbour's budget as well as its own:
# launch to ft_out within the 1.7 ns that the next instance's ft_in gives the
# outside, and ft_in to its register within the 1.3 ns that the previous
# instance's ft_out gives it. The same holds for scan_in behind the previous
# instance's scan_out (1.45 ns). Sign-off of the partition alone sees only
# the outside's share, and in the first layout with clock gates repair sized
# these stages down until they took 1.85 ns against 1.7 in the flat run. The
# delays below are the complements, with 0.15 ns kept for the channel and the
# extraction.

source constraints/smap_chain.func.sdc

set inside [at_mean_arrival clk]
set usable [expr {7.27 - 0.22}]
set_output_delay {*}$inside -max [expr {$usable - 1.7 + 0.15}] [get_ports ft_out*]
set_input_delay {*}$inside -max [expr {$usable - 1.3 + 0.15}] [get_ports ft_in*]
set_input_delay {*}$inside -max [expr {$usable - 1.45 + 0.15}] [get_ports scan_in*]
