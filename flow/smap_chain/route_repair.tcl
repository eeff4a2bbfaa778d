# Slew and setup repair on the routed wires
#
# Global routing counts Metal5 and TopMetal1 over the macros as free, while
# the detailed router finds them taken by the grid's straps and sends some
# nets round a macro's end. In the first layout with clock gates three
# transform paths lost 1.2 ns that way (op_step, 360 um round a working
# bank) after repair at global route had seen them met. The routed wires are
# therefore extracted, slew and setup are repaired against them, and only the
# nets of cells that the repair added, sized or moved are routed again. A
# repair of setup alone left three pins of one such net 27 ps over their slew
# limit.

set block [ord::get_db_block]
source flow/via_resistance.tcl
set ::extracted $::env(RESULTS_DIR)/5_2_route_extracted.spef

# Nets of cells that the repair added, sized or moved lose their wires and
# are routed again.
proc reroute_changed {before} {
    set block [ord::get_db_block]
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    puts "route_repair: [dict size $touched] nets of changed cells routed again"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    if {[dict size $touched]} {
        detailed_route {*}$::all_args
        if {[repair_antennas]} { detailed_route {*}$::all_args }
    }
}

proc snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $before
}

# The extractor's wires reach the timer only through SPEF, so every
# extraction here is written out and read back.
proc extract_routed {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::extracted
    read_spef $::extracted
}

extract_routed
report_worst_slack -max

set before [snapshot]

# The partition has room to spare, so both repairs below may trade more
# area for period than the router's default (STAGE_REPAIR_SETTINGS). With the
# default the first repair stopped 0.28 ns short on a mapper path. As
# behind the tree, no routed wire longer than 300 um hangs on one driver: the
# detailed router took one net 778 um round a matrix macro from a single-size
# gate, which global routing had seen as 170 um over it. Since the wire
# length that repair reads is that of the placement, the routed repair also
# holds every edge to 1.0 ns, well inside Liberty's 2.5 ns: that net's edge
# of 1.4 ns cost its next gate 0.7 ns at sign-off.
global_route -start_incremental
source $::env(STAGE_REPAIR_SETTINGS)
set_max_transition 1.0 [current_design]
repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose

# Stages between two instances come last, with no cell sized down, so that
# the other paths keep the slack that the repair above left them. Read any
# earlier, these constraints set the slack to which every path was sized,
# and one transform path ended 0.16 ns short at sign-off. The stages are
# few and short, so the repair may spend more area on them than it would by
# default. The reference pin of their delays needs the tree's flag.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
report_worst_slack -max
repair_timing -setup -skip_size_down -skip_buffer_removal -setup_margin 0.05 -verbose

# The repair sets apart a few ends that lie far behind all others, and a
# second call left them as they were. Four feedthrough registers whose inputs
# ran through single-size buffers stayed 0.5 ns short that way, which the
# flat run read as -0.44 ns on ft_out against version 2. The buffers on the
# paths still short of the margin go to the strongest size.
set sized 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0.05] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_buf_[124]$} [get_property $inst ref_name]]} {
            replace_cell $inst sg13g2_buf_8
            incr sized
        }
    }
}
puts "route_repair: $sized buffers on stages short of the margin set to sg13g2_buf_8"
report_worst_slack -max
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

reroute_changed $before
extract_routed
report_worst_slack -max
report_worst_slack -min

# The router detours some of the rerouted nets round a macro's end again. At
# 6.25 ns one transform select net came back 0.18 pF long on a single-size
# gate and lost 0.96 ns at sign-off after the first round had seen it met.
# Up to two more rounds repair slew and setup on the new wires, without
# sizing any cell down, and route again what they changed.
for {set round 2} {$round <= 3} {incr round} {
    if {[worst_slack -max] >= 0.05 && [worst_slack -min] >= 0.0} break
    puts "route_repair: round $round"
    set before [snapshot]
    global_route -start_incremental
    repair_design -max_wire_length 300 -slew_margin $::env(SLEW_MARGIN)
    repair_timing -setup -skip_size_down -skip_buffer_removal -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin 0.1 -verbose
    detailed_placement
    check_placement -verbose
    reroute_changed $before
    extract_routed
    report_worst_slack -max
    report_worst_slack -min
}
