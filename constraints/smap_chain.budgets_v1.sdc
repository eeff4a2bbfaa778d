# Chain partition port budgets, version 1, from the floorplan before the first layout

# The delays count from the mean clock arrival at the port registers, so the
# partition's insertion delay stays out of them.
set outside [at_mean_arrival clk]

# commands, matrix writes and configuration from the branch registers above the north pins
set north_inputs [get_ports {bc_* mw_* cfg_* rst_n}]
set_input_delay {*}$outside -max 1.5 $north_inputs
set_input_delay {*}$outside -min 0.0 $north_inputs

# samples to the buffer row under the south pins
set_output_delay {*}$outside -max 3.7 [get_ports smp_*]
set_output_delay {*}$outside -min 0.0 [get_ports smp_*]

# receive feedthrough across the channels to the neighbours
set_input_delay {*}$outside -max 3.5 [get_ports ft_in*]
set_input_delay {*}$outside -min 0.0 [get_ports ft_in*]
set_output_delay {*}$outside -max 3.5 [get_ports ft_out*]
set_output_delay {*}$outside -min 0.0 [get_ports ft_out*]
