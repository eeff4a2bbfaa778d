# Spare cell clusters, created after global placement and legalized with the
# rest by the detailed placer
#
# The level's own script sets spare_region (core-relative um, the area that
# may hold spares), spare_keepouts (rectangles to avoid), spare_pitch (x and y
# of the uniform grid) and spare_hot (instance pattern and extra clusters at
# the centre of those instances). Every input is tied low and every output is
# left open. The combinational spares and the ties are marked dont_touch so
# that repair neither removes nor resizes them. The flops stay free, because a
# dont_touch flop stops the clock tree builder.

set spare_mix {
    sg13g2_sdfrbpq_1 2
    sg13g2_mux2_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_xor2_1 1
    sg13g2_inv_1 2
    sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_keep_apart 100.0
set ::spare_cluster_width 28.0

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set ::row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc spare_um {dbu} { ord::dbu_to_microns $dbu }

# blocked areas: macros and partitions with a margin, and the level's keep-outs
set ::spare_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_blocked [list [expr {[spare_um [$box xMin]] - 12}] [expr {[spare_um [$box yMin]] - 12}] \
        [expr {[spare_um [$box xMax]] + 12}] [expr {[spare_um [$box yMax]] + 12}]]
}
foreach box $spare_keepouts {
    lassign $box x0 y0 x1 y1
    set origin_x [spare_um [$core xMin]]
    set origin_y [spare_um [$core yMin]]
    lappend ::spare_blocked [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
}

lassign $spare_region ::region_x0 ::region_y0 ::region_x1 ::region_y1
set ::region_x0 [expr {[spare_um [$core xMin]] + $::region_x0}]
set ::region_y0 [expr {[spare_um [$core yMin]] + $::region_y0}]
set ::region_x1 [expr {[spare_um [$core xMin]] + $::region_x1}]
set ::region_y1 [expr {[spare_um [$core yMin]] + $::region_y1}]

# a cluster needs its whole footprint free
proc spare_free {x y} {
    set x1 [expr {$x + $::spare_cluster_width}]
    set y1 [expr {$y + 4 * $::row_height}]
    if {$x < $::region_x0 || $y < $::region_y0 || $x1 > $::region_x1 || $y1 > $::region_y1} { return 0 }
    foreach box $::spare_blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# nearest free place, searched in growing steps round the wanted one
proc spare_nearest {x y} {
    if {[spare_free $x $y]} { return [list $x $y] }
    for {set reach 10} {$reach <= 300} {incr reach 10} {
        foreach {dx dy} [list 0 -$reach 0 $reach -$reach 0 $reach 0 -$reach -$reach $reach -$reach -$reach $reach $reach $reach] {
            if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
                return [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return {}
}

proc spare_apart {site sites distance} {
    lassign $site x y
    foreach other $sites {
        lassign $other ox oy
        if {abs($x - $ox) + abs($y - $oy) < $distance} { return 0 }
    }
    return 1
}

# sites: the extra clusters at their logic first, then the uniform grid where
# it is not already served
set sites {}
foreach {pattern count} $spare_hot {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [spare_um $x]
        lappend ys [spare_um $y]
    }
    if {![llength $xs]} { error "spares: no instance matches $pattern" }
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set placed 0
    for {set step 0} {$placed < $count && $step < 40} {incr step} {
        set angle [expr {$step * 2.4}]
        set radius [expr {15.0 + 12.0 * $step}]
        set site [spare_nearest [expr {$centre_x + $radius * cos($angle)}] [expr {$centre_y + $radius * sin($angle)}]]
        if {![llength $site] || ![spare_apart $site $sites 40.0]} continue
        lappend sites $site
        incr placed
    }
    if {$placed < $count} { error "spares: only $placed of $count clusters near $pattern" }
    puts "spares: $count clusters near $pattern ([format %.0f $centre_x], [format %.0f $centre_y])"
}

lassign $spare_pitch pitch_x pitch_y
for {set y [expr {$::region_y0 + $pitch_y / 2}]} {$y < $::region_y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$::region_x0 + $pitch_x / 2}]} {$x < $::region_x1} {set x [expr {$x + $pitch_x}]} {
        set site [spare_nearest $x $y]
        if {![llength $site] || ![spare_apart $site $sites $spare_keep_apart]} continue
        lappend sites $site
    }
}

# clusters: cells side by side in rows of about the cluster's width, with
# each tie cell driving at most the Liberty fanout limit
set cluster 0
set cells 0
set untouched {}
foreach site $sites {
    lassign $site site_x site_y
    set tag [format "spare_%02d" $cluster]
    set x $site_x
    set y $site_y
    set inputs {}
    foreach {master_name count} $spare_mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        set kind [string map {sg13g2_ ""} $master_name]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${tag}_${kind}_$index"]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            if {![string match "*sdf*" $master_name]} { lappend untouched $inst }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            incr cells
            set x [expr {$x + [spare_um [$master getWidth]]}]
            if {$x > $site_x + $::spare_cluster_width} {
                set x $site_x
                set y [expr {$y + $::row_height}]
            }
        }
    }
    set tie_master [$db findMaster $spare_tie]
    foreach mterm [$tie_master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { set tie_pin [$mterm getName] }
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set number [expr {$first / $spare_tie_fanout}]
        set tie [odb::dbInst_create $block $tie_master "${tag}_tie_$number"]
        $tie setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $tie setPlacementStatus PLACED
        lappend untouched $tie
        set net [odb::dbNet_create $block "${tag}_low_$number"]
        [$tie findITerm $tie_pin] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend untouched $net
        incr cells
        set x [expr {$x + [spare_um [$tie_master getWidth]]}]
    }
    puts "spares: $tag at ([format %.1f $site_x], [format %.1f $site_y])"
    incr cluster
}
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
puts "spares: $cluster clusters, $cells cells"
