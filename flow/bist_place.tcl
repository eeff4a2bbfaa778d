# Self-test stages and capture registers at the pins of their macro
#
# Every DOUT pin must load a register, the wrapper's own capture register or
# the user's read register that the test compares from. Only capture
# registers are moved.
#
# A test read leaves the macro 5.3 ns after its clock at the slow corner, so
# a register that captures A_DOUT or B_DOUT and lies more than 40 um from its
# pin goes in front of the pin, in the first rows outside the macro's halo.
# The placer puts most of them there already; forcing all of them to the pins
# at the top pushed the functional read registers and the rotator back and
# cost 0.2 ns there. Each wrapper's operation registers go one row further
# out, at the middle of the BIST pins that they drive. The detailed placer
# then legalizes them.

set block [ord::get_db_block]
set ::core [$block getCoreArea]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::halo 0
if {[info exists ::env(MACRO_PLACE_HALO)]} { set ::halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]] }

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# a cell to x, at the given row counted out from the macro's pin edge
proc place_outside {inst x macro_box side row} {
    set width [[$inst getMaster] getWidth]
    set x [expr {max([$::core xMin], min($x - $width / 2, [$::core xMax] - $width))}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
    if {$side eq "south"} {
        set edge [expr {[$macro_box yMin] - $::halo - ($row + 1) * $::row_height}]
        set edge [expr {[$::core yMin] + (($edge - [$::core yMin]) / $::row_height) * $::row_height}]
    } else {
        set edge [expr {[$macro_box yMax] + $::halo + $row * $::row_height}]
        set edge [expr {[$::core yMin] + (($edge - [$::core yMin] + $::row_height - 1) / $::row_height) * $::row_height}]
    }
    $inst setLocation $x $edge
    $inst setPlacementStatus PLACED
}

set captured 0
set staged 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set macro_box [$macro getBBox]
    lassign [box_centre $macro_box] macro_x macro_y

    # capture registers, each in front of the DOUT pin that it takes
    set count 0
    foreach iterm [$macro getITerms] {
        if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [box_centre [$iterm getBBox]] pin_x pin_y
        set side [expr {$pin_y < $macro_y ? "south" : "north"}]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![[$inst getMaster] isSequential]} continue
            incr count
            if {![string match *capture_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) <= [ord::microns_to_dbu 40]} continue
            place_outside $inst $pin_x $macro_box $side [expr {$count % 2}]
            incr captured
        }
    }
    if {$count == 0} { error "bist_place: no read register at [$macro getName]" }

    # operation registers, at the middle of the BIST pins that each drives
    set drivers {}
    foreach iterm [$macro getITerms] {
        if {![string match *_BIST_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [box_centre [$iterm getBBox]] pin_x pin_y

        # the enables reach their pins through one gate with test_mode
        set stages [list $driver]
        if {![[$driver getMaster] isSequential]} {
            set stages {}
            foreach input [$driver getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                set source [net_driver [$input getNet]]
                if {$source ne ""} { lappend stages $source }
            }
        }
        foreach stage $stages {
            if {[[$stage getMaster] isSequential] && [string match *bist_*_q* [$stage getName]]} {
                dict lappend drivers [$stage getName] [list $pin_x $pin_y]
            }
        }
    }
    dict for {name pins} $drivers {
        set inst [$block findInst $name]
        set xs [lmap pin $pins { lindex $pin 0 }]
        set side [expr {[lindex $pins 0 1] < $macro_y ? "south" : "north"}]
        place_outside $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $macro_box $side 2
        incr staged
    }
}
puts "bist_place: $captured capture registers moved to their pins, $staged operation registers to the middle of theirs"

# Each sequencer to the middle of the stages that it drives. The placer put
# the top's at the east end of the strip, beside the register that starts
# it and 1,565 um from the middle of the stream banks, so a sequencer that
# lies more than 200 um away moves there whole, and the detailed placer
# legalizes it.
set sequencers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_bist)[./]} [$inst getName] -> prefix]} { dict lappend sequencers $prefix $inst }
}
if {![dict size $sequencers]} { error "bist_place: no self-test sequencer" }
set stage_xs {}
set stage_ys {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {bist_(en|men|write|address|even|odd)\w*_q} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend stage_xs $x
        lappend stage_ys $y
    }
}
set middle_x [expr {[tcl::mathop::+ {*}$stage_xs] / [llength $stage_xs]}]
set middle_y [expr {[tcl::mathop::+ {*}$stage_ys] / [llength $stage_ys]}]
dict for {prefix cells} $sequencers {
    set xs {}
    set ys {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set dx [expr {$middle_x - [tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set dy [expr {$middle_y - [tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]]
    if {$distance > 200} {
        foreach inst $cells {
            lassign [$inst getLocation] x y
            set x [expr {max([$::core xMin], min($x + $dx, [$::core xMax] - [[$inst getMaster] getWidth]))}]
            set y [expr {max([$::core yMin], min($y + $dy, [$::core yMax] - [[$inst getMaster] getHeight]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    puts [format "bist_place: %s, %d cells, %.1f um from the middle of its stages%s" $prefix [llength $cells] $distance \
        [expr {$distance > 200 ? ", moved there" : ""}]]
}
