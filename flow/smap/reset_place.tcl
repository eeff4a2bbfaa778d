# Core reset register at the middle of its loads
#
# The core reset's last register and its test-mode multiplexer drive every
# register of the top, from the west feedthrough column to the east one, and
# each stream bank's self-test stage gate, whose enable holds the reset. Left
# to the placer, the register went 780 um from the west edge, so that the
# buffered wire to the stage gate of the east bank took 4.5 ns and missed
# 6.25 ns by 0.03 ns at the slow corner. Both cells move to the middle of
# their loads' span, at the register's own height; the detailed placer then
# legalizes them.

set block [ord::get_db_block]

proc reset_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set register ""
foreach inst [$block getInsts] {
    if {[string match u_core_reset.released* [$inst getName]] && [[$inst getMaster] isSequential]} {
        if {$register ne ""} { error "reset_place: two registers match u_core_reset.released" }
        set register $inst
    }
}
if {$register eq ""} { error "reset_place: no register u_core_reset.released" }

# the cells that the register's output drives, other than the scan chain's
# next register, and the loads of their outputs
set q [$register findITerm Q]
if {$q eq "NULL" || [$q getNet] eq "NULL"} { error "reset_place: [$register getName] drives nothing" }
set followers {}
foreach iterm [[$q getNet] getITerms] {
    if {$iterm eq $q || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} continue
    lappend followers $inst
}
if {![llength $followers]} { error "reset_place: no multiplexer after [$register getName]" }

# the loads' span, through the buffers that synthesis put on the net
proc reset_loads {net depth} {
    if {$depth > 20} { error "reset_place: buffer tree on the core reset deeper than 20" }
    set xs {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend xs {*}[reset_loads [$out getNet] [expr {$depth + 1}]] }
            }
            continue
        }
        lappend xs [lindex [$inst getLocation] 0]
    }
    return $xs
}
set xs {}
foreach follower $followers {
    foreach out [$follower getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend xs {*}[reset_loads [$out getNet] 0] }
    }
}
if {[llength $xs] < 100} { error "reset_place: only [llength $xs] loads on the core reset" }
set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y [lindex [$register getLocation] 1]
foreach inst [list $register {*}$followers] {
    set x [expr {$middle - [[$inst getMaster] getWidth] / 2}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "reset_place: [$register getName] and [llength $followers] cells to x [ord::dbu_to_microns $middle] um, over [llength $xs] loads"
