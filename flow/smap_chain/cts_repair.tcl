# Timing repair behind the clock tree

# The port budgets count from the mean clock arrival at the port registers, so
# the mode SDC is read again once the tree stands and its delays take a
# reference pin. SDC_FILE is gone by this step, hence a name of our own.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The Liberty times a macro's reads from its functional clock pin alone, so
# each port's BIST clock pin must hang on the same net. The tree builder
# clusters sinks by place, and the two pins, side by side on the macro's
# edge, can fall into two clusters of the same level (bank 1's port A did
# once the scan pins moved). The pin whose leaf has more loads then joins the
# other leaf, which stays within the fanout limit of 8 that the clusters
# follow; the check below still stops the flow if that is not possible.
proc leaf_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    return $loads
}
set joined 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        set bist [$inst findITerm ${port}_BIST_CLK]
        if {$clock eq "NULL" || $bist eq "NULL"} continue
        set clock_net [$clock getNet]
        set bist_net [$bist getNet]
        if {$clock_net eq "NULL" || $bist_net eq "NULL" || $clock_net eq $bist_net} continue
        if {[leaf_loads $clock_net] <= [leaf_loads $bist_net]} {
            set pin $bist
            set target $clock_net
        } else {
            set pin $clock
            set target $bist_net
        }
        if {[leaf_loads $target] >= 8} continue
        $pin disconnect
        $pin connect $target
        puts "cts_repair: [$inst getName] [[$pin getMTerm] getName] joined [$target getName]"
        incr joined
    }
}
puts "cts_repair: $joined macro clock pins joined their port's other clock pin"
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        set bist [$inst findITerm ${port}_BIST_CLK]
        if {$clock eq "NULL" || $bist eq "NULL"} continue
        if {[$clock getNet] eq "NULL" || [$bist getNet] ne [$clock getNet]} {
            error "cts_repair: [$inst getName] port $port has its clock pins on different nets"
        }
    }
}

# Port buffers at their pins. Global placement pulls a port's buffer toward
# its loads, one of them 280 um from its pin (bc_xf_half[0]), and the timing
# view lumps that wire into the pin's load: 0.14 pF, on which the top's
# branch register took 1.0 ns and broke the port budget of version 3.
set block [ord::get_db_block]
set moved_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        $inst setLocation $pin_x $pin_y
        incr moved_ports
    }
}
puts "cts_repair: $moved_ports port buffers moved to their pins"
detailed_placement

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
