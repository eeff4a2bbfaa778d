# bc_valid's minimum input delay moved from 0 to -1 ns in a written SDC of the partition
s/^set_input_delay 0\.000000 \(-clock \[get_clocks {clk}\] -min .*\[get_ports {bc_valid}\]\)$/set_input_delay -1.000000 \1/
