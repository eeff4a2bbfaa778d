# Top level, scan shift

# core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock at the shift rate
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Shift holds the scan enable and test mode high for the whole pattern load.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
source /opt/signoff/sdc.tcl

# ports, with the functional budgets

# point port
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports {pt_valid pt_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pt_valid pt_data*}]
set_output_delay {*}$core_outside -max 3.3 [get_ports pt_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pt_ready]

# matrix port
set_input_delay {*}$core_outside -max 3.6 [get_ports {mat_valid mat_data*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {mat_valid mat_data*}]
set_output_delay {*}$core_outside -max 3.6 [get_ports mat_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mat_ready]

# samples
set_output_delay {*}$core_outside -max 2.9 [get_ports smp*]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp*]

# receive feedthrough
set_input_delay {*}$core_outside -max 4.0 [get_ports rxf_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rxf_in*]
set_output_delay {*}$core_outside -max 4.0 [get_ports rxf_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports rxf_out*]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan chains, four on clk and the last on pclk, a quarter of the shift cycle
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[4]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[4]}]

# resets
# In test mode both reset pins drive every reset tree past the synchronizers.
# The tester holds them still during shift, so half a shift cycle is bound
# enough for the trees that span the die.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
# rst_n also reaches the partitions, whose timing views fold the
# partition's own clock insertion into the reset check, where
# -ignore_clock_latency cannot take it out. Its bound therefore ends at each
# register's capture clock, which flat timing and the views count alike, and
# is cut to 17.5 ns to stay as strict as before: with the latest early
# insertion of 2.29 ns (release 2.1, slow) and 0.22 ns of uncertainty the
# path from the pin is held to 19.57 ns or less.
set_max_delay 17.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB handshake between pclk and clk
# The crossing is bounded rather than cut. Address, write data and read data
# hold still while a request or acknowledge is pending, so a skew of one core
# cycle keeps them settled before the two-register synchronizer on the far
# side lets the request or acknowledge through.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
