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
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose

# Stages between two instances come last, with no cell sized down, so that
# the other paths keep the slack that the repair above left them. Read any
# earlier, these constraints set the slack to which every path was sized,
# and one transform path ended 0.16 ns short at sign-off. The stages are
# few and short, so the repair may spend more area on them than it would by
# default (STAGE_REPAIR_SETTINGS). The reference pin of their delays needs
# the tree's flag.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
report_worst_slack -max
source $::env(STAGE_REPAIR_SETTINGS)
repair_timing -setup -skip_size_down -skip_buffer_removal -setup_margin 0.05 -verbose
repair_timing -hold -hold_margin 0.1 -verbose
detailed_placement
check_placement -verbose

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

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
