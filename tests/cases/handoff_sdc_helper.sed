# the sign-off helper sourced again and called for the delays of mw_valid
/^current_design /a source /opt/signoff/sdc.tcl
s/^set_input_delay 1\.150000 -clock \[get_clocks {clk}\] -max -add_delay -reference_pin \[get_pins {[^}]*}\] \(\[get_ports {mw_valid}\]\)$/set_input_delay 1.150000 {*}[at_mean_arrival clk] -max -add_delay \1/
