# Trial of the partition's spares: one spare strong buffer put in metal only
# behind the driver of a long net, on the routed partition of release 1.2
#
# The net is the longest routed signal net whose driver is a single-size
# cell with an unused spare buffer within 150 um. Not released: the
# partition's database stays that of release 1.2.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/eco.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_4" && [eco::unused $inst]} { lappend buffers [eco::place $inst] }
}
set best ""
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[string match "spare_*" [$net getName]] || [string match "clknet*" [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match "*_1" [[$driver getMaster] getName]] || [[$driver getMaster] isSequential]} continue
    lassign [eco::place $driver] x y
    set near 0
    foreach place $buffers {
        lassign $place bx by
        if {abs($bx - $x) + abs($by - $y) <= 150} { set near 1 }
    }
    if {!$near} continue
    set length [eco::um [[$net getWire] getLength]]
    if {$best eq "" || $length > $best} {
        set best $length
        set chosen [$net getName]
    }
}
if {$best eq ""} { error "eco_trial: no long net beside a spare buffer" }
puts [format "eco_trial: net %s, %.0f um routed" $chosen $best]
set buffer [eco::buffer $chosen]
puts "eco_trial: [$buffer getName] drives the loads of $chosen"

set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
eco::route
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
