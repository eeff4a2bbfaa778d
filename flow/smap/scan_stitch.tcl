# Scan chains of the top, stitched by location after global placement

set band_height 20.0
set ::scan_buffer sg13g2_buf_2

set block [ord::get_db_block]
set ::scan_band [ord::microns_to_dbu $band_height]

# clock port that a flop hangs from, through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set net "NULL"
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# serpentine, band by band from north to south
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {-($y / $::scan_band)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed { lindex $item 2 }
}

proc place_near {inst box} {
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# The second stage of each synchronizer follows its first stage straight
# away, so that no chain ends on a first stage and the first stage's output
# reaches no other flop.
proc with_second_stages {chain second_of} {
    set order {}
    foreach inst $chain {
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} { lappend order [dict get $second_of [$inst getName]] }
    }
    return $order
}

# A flop that drives a partition pin and whose next scan input lies far away
# shifts on through a buffer beside it, so that the long scan wire does not
# load a budgeted port: a branch register's hop of 940 um to the east column
# had put 138 fF on its matrix-word pin and 0.03 ns over the budget there.
set ::far_hop [ord::microns_to_dbu 200.0]

proc drives_partition {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

proc hop {from to} {
    lassign [$from getLocation] x0 y0
    lassign [$to getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc link {order first_net} {
    set previous $first_net
    set previous_inst ""
    foreach inst $order {
        if {$previous_inst ne "" && [drives_partition $previous] && [hop $previous_inst $inst] > $::far_hop} {
            incr ::scan_taps
            set tap_net [odb::dbNet_create [ord::get_db_block] "scan_tap_$::scan_taps"]
            set buffer [new_buffer "scan_tap_buffer_$::scan_taps" $previous $tap_net]
            place_near $buffer [$previous_inst getBBox]
            set previous $tap_net
        }
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_inst $inst
    }
    return $previous
}
set ::scan_taps 0

# The buffers stay through later repair, which otherwise removes the one at
# scan_in[4] and leaves that port meeting a flop directly.
proc new_buffer {name input output} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::scan_buffer] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setDoNotTouch 1
    return $buffer
}

# flops by clock, second synchronizer stages aside
set flops [dict create clk {} pclk {}]
set second_of [dict create]
set seconds {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set name [$inst getName]
    if {[string match *sync_meta* $name]} {
        set partner [$block findInst [string map {sync_meta sync_out} $name]]
        if {$partner eq "NULL"} { error "scan_stitch: no second stage for $name" }
        dict set second_of $name $partner
        lappend seconds [$partner getName]
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst getName] in $seconds} continue
    set root [clock_root $inst]
    if {![dict exists $flops $root]} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
    dict lappend flops $root $inst
}

# Chains 0 to 3 take a quarter of the clk flops each, west to east, in a
# serpentine, and then run through u_chain0 to u_chain3 to scan_out[i].
set core_flops [dict get $flops clk]
set keyed [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]]
set total [llength $keyed]
set first_partition [$block findInst u_chain0]
for {set chain 0} {$chain < 4} {incr chain} {
    set quarter [lrange $keyed [expr {$chain * $total / 4}] [expr {($chain + 1) * $total / 4 - 1}]]
    set order [with_second_stages [serpentine [lmap item $quarter { lindex $item 1 }]] $second_of]

    # The RTL joins scan_in[i] straight to the first partition: the top's
    # flops go in between.
    set partition_in [$first_partition findITerm "scan_in\[$chain\]"]
    set in_net [$partition_in getNet]
    $partition_in disconnect
    # The buffer sits at the segment's last flop, which is often a branch
    # register with a partition pin of its own, so that flop never drives the
    # long wire to u_chain0.
    set last [link $order $in_net]
    set to_partition [odb::dbNet_create $block "scan_top_out_$chain"]
    set buffer [new_buffer "scan_top_buffer_$chain" $last $to_partition]
    $partition_in connect $to_partition
    place_near $buffer [[lindex $order end] getBBox]
    puts "scan_stitch: chain $chain, [llength $order] top flops, then u_chain0 to u_chain3"
}

# Chain 4 on pclk. The RTL ties scan_out[4] low and leaves scan_in[4] open.
set order [with_second_stages [serpentine [dict get $flops pclk]] $second_of]
set port_in [$block findBTerm "scan_in\[4\]"]
set in_net [$port_in getNet]
if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_4"]
    $port_in connect $in_net
}
set buffered [odb::dbNet_create $block "scan_in_buffered_4"]
place_near [new_buffer "scan_in_buffer_4" $in_net $buffered] [[lindex [$port_in getBPins] 0] getBBox]
set last [link $order $buffered]

set port_out [$block findBTerm "scan_out\[4\]"]
set out_net [$port_out getNet]
set net $out_net
while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master]} {
        error "scan_stitch: scan_out\[4\] is driven by $master, not by a tie cell"
    }
    # a tie cell that serves other loads stays
    if {$net ne $out_net && [llength [$net getITerms]] > 1} break
    set upstream "NULL"
    if {[string match sg13g2_buf* $master]} { set upstream [[$driver findITerm A] getNet] }
    odb::dbInst_destroy $driver
    if {$net ne $out_net} { odb::dbNet_destroy $net }
    set net $upstream
}
place_near [new_buffer "scan_out_buffer_4" $last $out_net] [[lindex [$port_out getBPins] 0] getBBox]
puts "scan_stitch: chain 4, [llength $order] pclk flops"
puts "scan_stitch: $::scan_taps buffers behind flops with a partition pin and a far hop"
