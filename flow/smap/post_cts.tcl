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

# Setup only. On placement wires the east feedthrough registers read their
# clock about 0.5 ns later than the routed tree delivers it, and a hold
# repair here filled the partition's ft_out budget with delay cells that the
# routed design does not need. Hold is repaired from global routing on.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
