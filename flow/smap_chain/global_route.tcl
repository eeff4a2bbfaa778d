# Global routing capacity and antenna diodes at the input ports

# Pin access crowds Metal2 and Metal3, so they keep the most room.
set_global_routing_layer_adjustment Metal1 0.3
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The level above sees only the abstract of this block, which carries no
# antenna areas, so its wires into our inputs are checked against nothing.
# A diode on each input net, next to the port, protects the gates behind it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    set diode [odb::dbInst_create $block $diode_master port_diode_$name]
    [$diode findITerm A] connect $net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "global_route: $diodes antenna diodes at input ports"
global_connect
detailed_placement
check_placement -verbose
