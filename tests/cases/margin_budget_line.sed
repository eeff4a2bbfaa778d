# the matrix-write budget of version 2 with its clock words left unexpanded
s/^set_input_delay {\*}\$outside -max 1.15 \[get_ports mw_\*\]$/set_input_delay $outside -max 1.15 [get_ports mw_*]/
