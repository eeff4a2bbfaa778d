# Stages between two instances, held to what the neighbours' budgets leave
# the partition's own part
#
# The ft_out of one instance drives the ft_in of the next, and its scan_out
# the next one's scan_in, so the partition's part of such a stage must fit
# the neighbour's budget as well as its own. Sign-off of the partition alone
# sees only the outside's share, and repair had sized these stages down until
# they took up to 0.39 ns more than the neighbour's budget in the flat run.
# These lines are read on top of the functional mode's constraints, in the
# last repair on the routed wires only: read earlier, they set the slack that
# every other path is sized to.

source /opt/signoff/sdc.tcl

set inside [at_mean_arrival clk]
set usable [expr {6.25 - 0.22}]

# The top holds each partition's clock pin within 0.02 ns of a target that
# steps 0.02 ns later from west to east, so a neighbour's clock can come up to
# 2 x 0.02 - 0.02 = 0.02 ns earlier than this instance's. Both halves of a
# stage between instances give that up.
set neighbour_offset 0.02

# feedthrough: launch to ft_out within the 2.05 ns that the next ft_in gives
# the outside, and ft_in to its register within the 1.7 ns that the previous
# ft_out gives it. The 0.5 ns kept covers the channel's wire, the
# neighbour's driver and the extraction at the slow corner, and leaves the
# margin that version 3 of the budgets asks for.
set_output_delay {*}$inside -max [expr {$usable - 2.05 + 0.5 + $neighbour_offset}] [get_ports ft_out*]
set_input_delay {*}$inside -max [expr {$usable - 1.7 + 0.5 + $neighbour_offset}] [get_ports ft_in*]

# scan: scan_in to the first scan register within the 1.4 ns that the
# previous scan_out gives the outside. The top's wire between the two pins is
# about 530 um, 0.15 pF, and it took 0.3 ns more than a port driver would, so
# 0.45 ns is kept. The wire is the scan output buffer's load here as well.
set_input_delay {*}$inside -max [expr {$usable - 1.4 + 0.45 + $neighbour_offset}] [get_ports scan_in*]
set_load 0.15 [get_ports scan_out*]

# The last scan register to scan_out has no line here. The next scan_in
# allows an arrival of 4.85 ns, which leaves this half about 4.7 ns with the
# channel's wire, and the partition's own scan_out budget of 1.4 ns in func
# already holds it to 4.63 ns.
