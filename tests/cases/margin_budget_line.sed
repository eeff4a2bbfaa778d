# the matrix-write budget of version 3 with its clock words left unexpanded
s/^set_input_delay {\*}\$outside -max 1.0 \[get_ports mw_\*\]$/set_input_delay $outside -max 1.0 [get_ports mw_*]/
