# Chain partition port budgets, version 3, for the 6.25 ns clock, from the
# flat timing of the first routed layouts at 6.25 ns

# The delays count from the mean clock arrival at the port registers, so the
# partition's insertion delay stays out of them. Each budget is the worst of
# the four instances over both modes and corners of that flat run (the slow
# corner in every group), plus about 0.25 ns kept for the next top layout,
# rounded up to 0.05 ns. The feedthrough keeps 0.5 ns instead (see below).
# The earliest arrivals stay above 0, so the -min budgets stay at 0.
set outside [at_mean_arrival clk]

# commands from the branch registers
# worst arrival 0.685 ns at u_chain2/bc_point[0], 0.265 ns kept
set_input_delay {*}$outside -max 0.95 [get_ports bc_*]
set_input_delay {*}$outside -min 0.0 [get_ports bc_*]

# matrix writes
# worst arrival 0.749 ns at u_chain2/mw_data[26], 0.251 ns kept
set_input_delay {*}$outside -max 1.0 [get_ports mw_*]
set_input_delay {*}$outside -min 0.0 [get_ports mw_*]

# configuration
# worst arrival 0.631 ns at u_chain2/cfg_lcs[0], 0.269 ns kept
set_input_delay {*}$outside -max 0.9 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# reset from the branch register
# worst arrival 0.829 ns at u_chain0/rst_n, 0.271 ns kept
set_input_delay {*}$outside -max 1.1 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# memory self-test, from release 2.1, derived from the floorplan as version
# 1 was: the start from a branch register directly above the north pins, and
# the result to a register there, about 0.3 ns of wire and 0.15 ns of setup
# with 1 ns kept
set_input_delay {*}$outside -max 1.5 [get_ports bist_start]
set_input_delay {*}$outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$outside -max 1.5 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_done bist_fail*}]

# samples to the buffer row under the south pins
# worst required time 2.414 ns at u_chain1/smp_data[3], so 3.616 ns outside, 0.284 ns kept
set_output_delay {*}$outside -max 3.9 [get_ports smp_*]
set_output_delay {*}$outside -min 0.0 [get_ports smp_*]

# receive feedthrough across the channels to the neighbours
# The stage from one instance's feedthrough register to the next one's took
# 1.55 ns up to the next ft_in pin and 1.17 ns from the ft_out pin on, out of
# 6.03 ns. Each side gets 0.5 ns over what it took, and the stage bounds of
# the partition's last repair keep 0.5 ns of it, so the margin is real and
# does not shrink when the partition is repaired again.
# worst arrival 1.550 ns at u_chain2/ft_in[99], 0.5 ns kept
set_input_delay {*}$outside -max 2.05 [get_ports ft_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ft_in*]
# worst required time 4.863 ns at u_chain1/ft_out[78], so 1.167 ns outside, 0.533 ns kept
set_output_delay {*}$outside -max 1.7 [get_ports ft_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ft_out*]

# Scan ports are budgeted in the mode files. The flat run measured, for them:
# scan_in worst arrival 4.636 ns at u_chain2/scan_in[0], which calls for 4.85.
# scan_out worst required time 4.854 ns at u_chain1/scan_out[1] in func
# (1.176 ns outside, which calls for 1.4), and in shift 10.714 ns outside at
# u_chain3/scan_out[1], where the last partition drives the top's scan_out
# port with its 10 ns tester budget, which calls for 10.95.
