# Top floorplan: partitions, stream banks, fences, blockages and pins

# Scan flops go in first, so that the fences below hold the replaced instances.
source flow/smap/scan_replace.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set ::row_height [[$row getSite] getHeight]

set partition_channel [expr {round($::env(PARTITION_CHANNEL) * $::dbu)}]
set sample_row [expr {round($::env(SAMPLE_BAND) * $::dbu)}]
set bank_channel [expr {round(60.0 * $::dbu)}]
set ::fence_margin [expr {round(20.0 * $::dbu)}]
set ::fence_density 0.5

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc snap {value origin step} {
    expr {$origin + (($value - $origin) / $step) * $step}
}

proc fix_macro {inst x y} {
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Pin shapes of an instance, as {name xlo ylo xhi yhi} in die coordinates.
proc pin_boxes {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match $pattern $name]} continue
        set box [$iterm getBBox]
        lappend found [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $found
}

# partitions in a row, west to east in data-flow order
set chains [instances_of smap_chain]
set chain_master [[lindex $chains 0] getMaster]
set chain_width [$chain_master getWidth]
set chain_height [$chain_master getHeight]
set row_width [expr {[llength $chains] * $chain_width + ([llength $chains] - 1) * $partition_channel}]
set x [snap [expr {[$die xMin] + ([$die dx] - $row_width) / 2}] [$::core xMin] $site_width]
set chain_y [snap [expr {[$die yMin] + $sample_row}] [$::core yMin] $::row_height]
foreach chain $chains {
    fix_macro $chain $x $chain_y
    set x [snap [expr {$x + $chain_width + $partition_channel}] [$::core xMin] $site_width]
}
set first_chain [lindex $chains 0]
set last_chain [lindex $chains end]
set chain_top [expr {$chain_y + $chain_height}]

# The channels between partitions carry only the feedthrough wires.
foreach west [lrange $chains 0 end-1] east [lrange $chains 1 end] {
    odb::dbBlockage_create $block [[$west getBBox] xMax] $chain_y [[$east getBBox] xMin] $chain_top
}

# stream banks along the north edge, pins facing south
set banks [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set bank_row [expr {[llength $banks] * $bank_width + ([llength $banks] - 1) * $bank_channel}]
set x [snap [expr {[$die xMin] + ([$die dx] - $bank_row) / 2}] [$::core xMin] $site_width]
set bank_y [snap [expr {[$::core yMax] - $bank_height}] [$::core yMin] $::row_height]
foreach bank $banks {
    fix_macro $bank $x $bank_y
    set x [snap [expr {$x + $bank_width + $bank_channel}] [$::core xMin] $site_width]
}

# A soft blockage keeps logic out of the routing channels between the banks,
# where it would crowd the wires to the point and matrix ports.
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    set channel [odb::dbBlockage_create $block [[$west getBBox] xMax] $bank_y [[$east getBBox] xMin] [$::core yMax]]
    $channel setSoft
}

# fence of named instances over a box, as tall as the cells need at the density
proc fence {name members xlo ylo xhi {yhi ""}} {
    set block [ord::get_db_block]
    if {$yhi eq ""} {
        set area 0
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set rows [expr {max(2, int(ceil($area / $::fence_density / ($xhi - $xlo) / $::row_height)))}]
        set yhi [expr {$ylo + $rows * $::row_height}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $xlo $ylo $xhi $yhi
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts "fence $name: [llength $members] cells, [lmap value [list $xlo $ylo $xhi $yhi] { expr {double($value) / $::dbu} }] um"
}

proc instances_matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
        }
    }
    return $found
}

# branch registers directly above each partition's north pins
foreach chain $chains {
    regexp {(\d+)$} [$chain getName] -> index
    set north [lmap pin [pin_boxes $chain *] { expr {[lindex $pin 4] >= $chain_top ? $pin : [continue]} }]
    set xlo [tcl::mathfunc::min {*}[lmap pin $north { lindex $pin 1 }]]
    set xhi [tcl::mathfunc::max {*}[lmap pin $north { lindex $pin 3 }]]
    set members [instances_matching [list u_branch$index.* u_branch$index/* u_chain_reset$index.* u_chain_reset$index/*]]

    # Where the pins span the whole edge, the fence stops half a channel
    # beyond the partition, so that neighbouring fences do not overlap.
    set xlo [expr {max($xlo - $::fence_margin, [[$chain getBBox] xMin] - $partition_channel / 2)}]
    set xhi [expr {min($xhi + $::fence_margin, [[$chain getBBox] xMax] + $partition_channel / 2)}]
    fence branch$index $members [snap $xlo [$::core xMin] $site_width] $chain_top [snap $xhi [$::core xMin] $site_width]
}

# feedthrough registers in the west and east columns, at the partitions' feedthrough heights
proc column_fence {name registers chain pattern xlo xhi} {
    set heights [concat {*}[lmap pin [pin_boxes $chain $pattern] { list [lindex $pin 2] [lindex $pin 4] }]]
    set ylo [snap [expr {[tcl::mathfunc::min {*}$heights] - $::fence_margin}] [$::core yMin] $::row_height]
    set yhi [snap [expr {[tcl::mathfunc::max {*}$heights] + $::fence_margin + $::row_height}] [$::core yMin] $::row_height]
    set members [lmap inst [instances_matching $registers] { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]

    # Scan flops outgrow the pin span: stretch the fence evenly to the density.
    set area 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows [expr {int(ceil($area / $::fence_density / ($xhi - $xlo) / $::row_height))}]
    set extra [expr {max(0, $rows - ($yhi - $ylo) / $::row_height)}]
    set ylo [expr {$ylo - ($extra / 2) * $::row_height}]
    set yhi [expr {$yhi + ($extra - $extra / 2) * $::row_height}]
    fence $name $members $xlo $ylo $xhi $yhi
}
column_fence feedthrough_west {rxf_west*} $first_chain ft_in* [$::core xMin] [[$first_chain getBBox] xMin]
column_fence feedthrough_east {rxf_out*} $last_chain ft_out* [[$last_chain getBBox] xMax] [$::core xMax]

# The self-test sequencer drives the stage of every stream bank, so it stands
# under the middle of the bank row, but low in the strip, just above the
# branch registers, which leaves the middle under the banks' pins to the
# rotator, which takes every bank's reads. Left to the placer the sequencer
# went to the east end of the strip, beside the register that starts it,
# 1,565 um from the middle of the banks.
set bank_middle [expr {([[[lindex $banks 0] getBBox] xMin] + [[[lindex $banks end] getBBox] xMax]) / 2}]
set bist_half [expr {round(100.0 * $::dbu)}]
set bist_bottom [snap [expr {$chain_top + round(40.0 * $::dbu)}] [$::core yMin] $::row_height]
fence bist [instances_matching {u_bist.* u_bist/*}] [snap [expr {$bank_middle - $bist_half}] [$::core xMin] $site_width] \
    $bist_bottom [snap [expr {$bank_middle + $bist_half}] [$::core xMin] $site_width]

# pins
proc place_port {name layer x y} {
    set layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {double([$layer getWidth]) / $::dbu}]
    if {[$layer getDirection] eq "VERTICAL"} {
        set size [list $width 1.0]
    } else {
        set size [list 1.0 $width]
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -pin_size $size -force_to_die_boundary
}

proc on_track {value layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [expr {[$layer getDirection] eq "VERTICAL" ? [$layer getPitchX] : [$layer getPitchY]}]
    expr {(($value + $pitch / 2) / $pitch) * $pitch}
}

# samples on the south edge, under their own partition's pins
foreach chain $chains {
    regexp {(\d+)$} [$chain getName] -> index
    foreach pin [pin_boxes $chain smp_*] {
        lassign $pin name xlo ylo xhi yhi
        set x [on_track [expr {($xlo + $xhi) / 2}] Metal2]
        place_port [regsub {^smp_} $name smp${index}_] Metal2 $x [$die yMin]
    }
}

# receive feedthrough at the heights of the outer partitions' pins
foreach {chain pattern port edge} [list $first_chain ft_in* rxf_in [$die xMin] $last_chain ft_out* rxf_out [$die xMax]] {
    foreach pin [pin_boxes $chain $pattern] {
        lassign $pin name xlo ylo xhi yhi
        set y [on_track [expr {($ylo + $yhi) / 2}] Metal3]
        place_port [regsub {^ft_(in|out)} $name $port] Metal3 $edge $y
    }
}

# North edge, in the spans that the banks leave free: APB and its clock at
# the west end, the point port and the core clock, reset and scan controls in
# the channels between banks, the matrix port at the east end.
set spans [list [list [[$first_chain getBBox] xMin] [[[lindex $banks 0] getBBox] xMin]]]
foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
    lappend spans [list [[$west getBBox] xMax] [[$east getBBox] xMin]]
}
lappend spans [list [[[lindex $banks end] getBBox] xMax] [[$last_chain getBBox] xMax]]

set ::port_names [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $::port_names $pattern] }
    return $found
}
# The core clock's scan chains end in u_chain3, at the east, so their
# outputs stand in the channel nearest it: from the middle channel the top's
# wire took u_chain3's scan_out 0.10 ns past its shift budget.
set north_groups [list \
    [ports_matching {pclk presetn apb_* {scan_in\[4\]} {scan_out\[4\]}}] \
    [ports_matching {pt_*}] \
    [ports_matching {clk rst_n scan_en test_mode {scan_in\[[0-3]\]}}] \
    [ports_matching {{scan_out\[[0-3]\]}}] \
    [ports_matching {mat_*}]]

foreach span $spans group $north_groups {
    if {![llength $group]} continue
    lassign $span xlo xhi
    set step [expr {min(($xhi - $xlo) / ([llength $group] + 1), round(10.0 * $::dbu))}]
    set x [expr {($xlo + $xhi) / 2 - $step * ([llength $group] - 1) / 2}]
    foreach name $group {
        place_port $name Metal2 [on_track $x Metal2] [$die yMax]
        set x [expr {$x + $step}]
    }
}

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# The matrix port stands by its pins at the east end, beside the last bank.
# Left to the placer, its set counter went to the west end, 3,000 um from
# mat_data, and at the outline of release 2.1 the path from mat_data[58]
# through the set check missed 6.25 ns by 0.05 ns.
lassign [lindex $spans end] east_xlo east_xhi
fence matrix_port [instances_matching {u_matrix_port.* u_matrix_port/*}] \
    [snap [expr {$east_xlo + $::fence_margin}] [$::core xMin] $site_width] \
    [snap [expr {$bank_y - round(20.0 * $::dbu)}] [$::core yMin] $::row_height] \
    [snap $east_xhi [$::core xMin] $site_width]
