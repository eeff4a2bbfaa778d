# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the port registers, so
# the mode SDC is read again once the tree stands and its delays take a
# reference pin. SDC_FILE is gone by this step, hence a name of our own.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every SRAM address pin gets a buffer of its own beside the macro. The
# pins' slew limit binds, and their drivers are the single-size AND-OR gates
# of the address multiplexers, which repair can neither size up nor place at
# the pin.
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
    if {[string match "*_ADDR*" [get_property $pin name]]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name sram_addr_buf -net_name sram_addr
    }
}

# Slew, with the margin of SLEW_MARGIN
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
