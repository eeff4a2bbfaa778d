# Clock gates to the centre of their registers
#
# The placer leaves each gate beside its enable logic, since the gated clock
# net has too many pins to pull it. The tree below a gate is then stretched
# back to the registers, so every gate moves to the register nearest their
# centre. The centre itself can fall on a macro, from which legalizing moved
# one gate 150 um and made the whole tree 0.35 ns later.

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
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach x $xs y $ys {
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set place [list $x $y]
        }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    incr moved
}
puts "gate_place: $moved clock gates at the register nearest the centre of theirs"
