# Clock gates to the centre of their registers
#
# The placer leaves each gate beside its enable logic, since the gated clock
# net has too many pins to pull it. The tree below a gate is then stretched
# back to the registers, so every gate moves to their centre, and detailed
# placement makes it legal.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "gate_place: [$inst getName] drives no register" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "gate_place: $moved clock gates at the centre of their registers"
