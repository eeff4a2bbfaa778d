# Scan chains: four chains on clk, stitched by location after global placement

set chain_count 4
set band_height 20.0
set buffer_master sg13g2_buf_2

set db [ord::get_db]
set block [ord::get_db_block]
set band [ord::microns_to_dbu $band_height]

# flops in a serpentine, band by band from south to north
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $chain_count} { error "scan_stitch: $total scan flops for $chain_count chains" }

# Each chain starts at the flop nearest its scan_in pin, because that stage
# belongs to the previous instance's scan_out budget. The serpentine alone
# started chain 0 at the south edge, 1,190 um from the pin.
proc distance {inst bterm} {
    lassign [$inst getLocation] x y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}
}
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set nearest -1
    set best ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index 2]
        set reach [distance $inst $port_in]
        if {$best eq "" || $reach < $best} {
            set best $reach
            set nearest $index
        }
    }
    lappend heads [lindex $flops $nearest 2]
    set flops [lreplace $flops $nearest $nearest]
    puts "scan_stitch: chain $chain starts at [[lindex $heads end] getName], [ord::dbu_to_microns $best] um from scan_in\[$chain\]"
}
set rest [llength $flops]

proc place_near {inst bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# The RTL ties the scan outputs low: take the tie cell off.
proc release_port {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "scan_stitch: [$bterm getName] is driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
    }
    return $net
}

set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $rest / $chain_count}]
    set members [concat [list [list 0 0 [lindex $heads $chain]]] [lrange $flops $first [expr {$last - 1}]]]
    set first $last

    # scan input, through a buffer at the port
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$port_in getNet]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm X] connect $previous
    place_near $buffer $port_in

    foreach member $members {
        set inst [lindex $member 2]
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # scan output, through a buffer at the port
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [release_port $port_out]
    set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_near $buffer $port_out

    puts "scan_stitch: chain $chain, [llength $members] flops"
}
