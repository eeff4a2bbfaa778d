# Chain partition port budgets, version 2, from the first flat timing of the routed top

# The delays count from the mean clock arrival at the port registers, so the
# partition's insertion delay stays out of them. Each budget is the worst of
# the four instances over both modes and corners of the flat run (the slow
# corner in every group), plus about 0.2 ns kept for the next top layout,
# rounded up to 0.05 ns. The earliest arrivals stay above 0, so the -min
# budgets of version 1 are kept.
set outside [at_mean_arrival clk]

# commands from the branch registers
# worst arrival 1.632 ns at u_chain2/bc_xf_size, 0.218 ns kept
set_input_delay {*}$outside -max 1.85 [get_ports bc_*]
set_input_delay {*}$outside -min 0.0 [get_ports bc_*]

# matrix writes
# worst arrival 0.936 ns at u_chain1/mw_valid, 0.214 ns kept
set_input_delay {*}$outside -max 1.15 [get_ports mw_*]
set_input_delay {*}$outside -min 0.0 [get_ports mw_*]

# configuration
# worst arrival 1.200 ns at u_chain2/cfg_lcs[0], 0.200 ns kept
set_input_delay {*}$outside -max 1.4 [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# reset from the branch register
# worst arrival 1.136 ns at u_chain3/rst_n, 0.214 ns kept
set_input_delay {*}$outside -max 1.35 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# samples to the buffer row under the south pins
# The top's wire from the south pins to the sample ports takes about 2 ns,
# far more than the 0.8 ns that version 1 allowed for it.
# worst required time 2.008 ns at u_chain2/smp_data[6], so 5.042 ns outside, 0.208 ns kept
set_output_delay {*}$outside -max 5.25 [get_ports smp_*]
set_output_delay {*}$outside -min 0.0 [get_ports smp_*]

# receive feedthrough across the channels to the neighbours
# worst arrival 1.494 ns at u_chain1/ft_in[35], 0.206 ns kept
set_input_delay {*}$outside -max 1.7 [get_ports ft_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ft_in*]
# worst required time 5.961 ns at u_chain0/ft_out[72], so 1.089 ns outside, 0.211 ns kept
set_output_delay {*}$outside -max 1.3 [get_ports ft_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ft_out*]

# Scan ports stay budgeted in the mode files. The flat run measured, for them:
# scan_in worst arrival 4.210 ns at u_chain0/scan_in[2], which calls for 4.45.
# scan_out worst required time 5.822 ns at u_chain0/scan_out[2] in func
# (1.228 ns outside, which calls for 1.45), and 28.935 ns at
# u_chain3/scan_out[0] in shift, where the last partition drives the top's
# scan_out port with its 10 ns tester budget (10.845 ns outside, 11.05).
