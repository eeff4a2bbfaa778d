# Timing repair after the tree, with port budgets from the built tree

set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
estimate_parasitics -placement
report_clock_skew

# The tree reaches the partitions' clock pins about 0.15 ns too early at the
# slow corner: flat, their registers then sit up to 0.39 ns before the mean of
# the top's. A buffer at each pin's leaf driver delays the partition, sized so
# that the pins' arrivals rise by PARTITION_CLOCK_DELAY from the latest one
# and then by PARTITION_CLOCK_STEP from each partition to its east neighbour.
# The feedthrough and scan paths from one partition to the next then gain the
# step instead of losing the tree's spread.
proc pin_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains [lsort [lmap chain [get_cells -filter "ref_name == smap_chain"] { get_full_name $chain }]]
set latest [tcl::mathfunc::max {*}[lmap name $chains { pin_arrival [get_pins $name/clk] }]]
set index 0
foreach name $chains {
    set target [expr {$latest + $::env(PARTITION_CLOCK_DELAY) + $index * $::env(PARTITION_CLOCK_STEP)}]
    incr index
    set clock_pin [get_pins $name/clk]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(PARTITION_CLOCK_CELLS) 0]] -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_clock_delay -net_name ${name}_clock]
    set instance [$block findInst [get_full_name $buffer]]

    # the size whose arrival comes nearest the target
    set best ""
    foreach cell $::env(PARTITION_CLOCK_CELLS) {
        $instance swapMaster [[ord::get_db] findMaster $cell]
        estimate_parasitics -placement
        set error [expr {abs([pin_arrival $clock_pin] - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $cell] }
    }
    $instance swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    estimate_parasitics -placement
    puts [format "partition clock: %s %s, arrival %.3f ns (target %.3f)" $name [lindex $best 1] [pin_arrival $clock_pin] $target]
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# A buffer or inverter between every input port and its logic, kept as it
# is. The repairs in placement once put an inverter behind mat_valid in place
# of its buffer, and a later repair took the inverter away, so sign-off found
# the port on a gate.
proc port_buffer? {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] }
proc antenna? {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk pclk}} continue
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[port_buffer? $inst]} { set buffered 1 }
        if {[antenna? $inst] || [port_buffer? $inst] || [[$inst getMaster] isBlock]} continue
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {!$buffered && [llength $loads]} {
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${name}_port_buffer -net_name ${name}_buffered
        puts "post_cts: buffer put back behind port [$bterm getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[port_buffer? [$iterm getInst]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
detailed_placement
estimate_parasitics -placement

# The stream banks' reads leave the macro about 5.3 ns after its clock, at
# the slow corner, and at 6.25 ns the read registers beside the pins kept
# only 0.08 ns. Each bank's clock pins therefore move up the tree to the
# first net that the clock reaches MACRO_CLOCK_EARLY sooner than their leaf.
# Their inputs, from registers with over 0.4 ns to spare, give up as much.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc only_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    if {[llength $found] != 1} { return NULL }
    return [lindex $found 0]
}

proc iterm_arrival {iterm} {
    pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        set leaf [iterm_arrival $iterm]
        set net [$iterm getNet]
        set target NULL
        while {$target eq "NULL"} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} break
            set input [only_input [$driver getInst]]
            if {$input eq "NULL"} break
            set net [$input getNet]
            if {[iterm_arrival $input] <= $leaf - $::env(MACRO_CLOCK_EARLY)} { set target $net }
        }
        if {$target eq "NULL"} { error "no clock net [format %.2f $::env(MACRO_CLOCK_EARLY)] ns ahead of [$inst getName]/$name" }
        $iterm disconnect
        $iterm connect $target
        estimate_parasitics -placement
        puts [format "macro clock: %s/%s on %s, arrival %.3f ns (leaf %.3f)" [$inst getName] $name [$target getName] \
            [iterm_arrival $iterm] $leaf]
    }
}

# Setup only. On placement wires the east feedthrough registers read their
# clock about 0.5 ns later than the routed tree delivers it, and a hold
# repair here filled the partition's ft_out budget with delay cells that the
# routed design does not need. Hold is repaired from global routing on.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
