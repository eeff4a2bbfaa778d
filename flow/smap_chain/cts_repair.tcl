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

# Slew, with the margin of SLEW_MARGIN, and no wire longer than 300 um from
# one driver. Single-size gates of the readout and transform drove nets of
# 450 um and more across the macro rows; routed round a macro's end they
# broke their slew limit by up to 0.43 ns, and the repair after routing does
# not cut a routed net for length.
repair_design_helper
repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
