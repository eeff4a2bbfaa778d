# Flat timing of the top with the partition instances as netlists, one mode and corner

set out [open $::env(FLAT_DATA) w]
proc record {args} { puts $::out [join $args \t] }

# libraries and netlists
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# drivers by scope, those without loads such as unused memory bits left out
# The pins of a net come without the partitions' module ports, as wanted here.
suppress_message STA 7714
proc loaded {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])}
}
set instances $::env(FLAT_INSTANCES)
foreach scope [concat top $instances] { set drivers($scope) 0 }
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[get_property $pin is_hierarchical] || ![loaded $pin]} continue
    set scope [lindex [split [get_full_name $pin] /] 0]
    if {$scope ni $instances} { set scope top }
    incr drivers($scope)
}
incr drivers(top) [llength [get_ports -filter "direction == input"]]

# parasitics, the top first and then each instance by its path
read_spef $::env(FLAT_TOP_SPEF)
record spef top $::env(FLAT_TOP_SPEF)
foreach {instance spef} $::env(FLAT_INSTANCE_SPEFS) {
    read_spef -path $instance $spef
    record spef $instance $spef
}

# drivers left without parasitics, whole or in part, by scope
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach scope [array names drivers] { set missing($scope) 0 }
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { if {[string trim $line] ne ""} { error "annotation report: $line" }; continue }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && ![loaded $pin]} continue
    set scope [lindex [split $name /] 0]
    if {$scope ni $instances} { set scope top }
    incr missing($scope)
}
foreach scope [concat top $instances] { record annotation $scope $drivers($scope) $missing($scope) }

# constraints as sign-off reads them, behind a built tree
cd $::env(FLAT_ROOT)
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# worst slack and paths
foreach {check side} {setup max hold min} {
    with_output_to_variable text { report_worst_slack -$side -digits 4 }
    if {![regexp "worst slack $side (\\S+)" $text -> slack]} { error "no worst slack in: $text" }
    record slack $check $slack
}
set paths $::env(FLAT_PATHS)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths

# excerpts: ten worst endpoints and the worst path of each check, and the
# worst path through each port group of the partitions
set excerpts [file join [file dirname $paths] excerpts.rpt]
close [open $excerpts w]
proc excerpt {text} {
    set file [open $::excerpts a]
    puts $file $text
    close $file
}
proc worst_paths {side count args} {
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args]
    lrange $ends 0 [expr {$count - 1}]
}
foreach {check side} {setup max hold min} {
    excerpt "== $check, ten worst endpoints (slack, startpoint, endpoint)"
    set ends [worst_paths $side 10]
    foreach end $ends {
        excerpt [format "%8.3f  %s  %s" [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    excerpt "== $check, worst path"
    if {![llength $ends]} {
        excerpt "no timed path"
        continue
    }
    set end [lindex $ends 0]
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
        -format full_clock_expanded -digits 3 >> $excerpts
}
foreach group {bc_* mw_* cfg_* rst_n smp_* ft_in* ft_out* scan_in* scan_out*} {
    set pins [concat {*}[lmap instance $instances { get_pins -quiet $instance/$group }]]
    if {![llength $pins]} { error "no partition pin matches $group" }
    foreach {check side} {setup max hold min} {
        excerpt "== group $group, $check, worst path"
        set end [lindex [worst_paths $side 1 -through $pins] 0]
        if {$end eq ""} {
            excerpt "no timed path"
            continue
        }
        report_checks -path_delay $side -from [get_property $end startpoint] -through $pins \
            -to [get_property $end endpoint] -format full -digits 3 >> $excerpts
    }
}

# clock arrival at every rising-edge register of clk, memories and clock gates left out
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match RM_* [get_property $cell ref_name]]} continue
    if {[llength [get_pins -of_objects $cell -filter "direction == output && is_clock"]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    record clock [get_full_name $pin] $early $late
}

# partition pins and the registers behind them
# The timer gives a hierarchical pin the times of one pin of its net, at
# times the top's driver or an antenna diode, so we take them at the
# partition's port cells: the loads inside for an input, the driver for an
# output. Only the short port wire inside then falls outside the view's pin,
# where the far loads of an output would take the whole top wire inside.
proc port_pins {pin} {
    set name [get_full_name $pin]
    set net [get_nets -quiet $name]
    if {$net eq ""} { error "no net inside the partition at $name" }
    set direction [get_property $pin direction]
    set found {}
    foreach leaf [get_pins -of_objects $net] {
        if {[get_property $leaf is_hierarchical] || [get_property $leaf direction] ne $direction} continue
        # antenna diodes, the cells without an output, left out
        set outputs [get_pins -of_objects [get_property $leaf instance] -filter "direction == output"]
        if {[llength $outputs]} { lappend found $leaf }
    }
    return $found
}

record period [get_property [get_clocks clk] period]
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        set leaves [port_pins $pin]
        set times [lmap {property pick} {arrival_max max arrival_min min required_max min required_min max} {
            set values {}
            foreach leaf $leaves {
                set value [get_property $leaf $property]
                if {$value ne "" && abs($value) < 1e6} { lappend values $value }
            }
            expr {[llength $values] ? [tcl::mathfunc::$pick {*}$values] : "-"}
        }]
        record pin $instance [lindex [split $name /] end] [get_property $pin direction] {*}$times
    }

    # reset pins fan out to every register, so they name no port register
    set inputs [get_pins $instance/* -filter "direction == input && name != rst_n && name != clk"]
    set outputs [get_pins $instance/* -filter "direction == output"]
    foreach end [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set register [get_property [get_property $end endpoint] instance]
        record port_register $instance input [get_full_name $register]
    }
    foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set register [get_property [get_property $end startpoint] instance]
        record port_register $instance output [get_full_name $register]
    }
}

record done
close $out
