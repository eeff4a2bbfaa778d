# Metal-only ECO on a routed database: spares taken by place, pins moved
# between nets, and only the touched nets routed again
#
# No cell is created, removed or moved. A spare is any instance named
# spare_* whose outputs are all open; eco::take hands out the nearest one of
# a master and marks it taken. eco::attach moves one pin of an instance to
# another net and remembers both nets, whose wires eco::route destroys before
# it routes them again.

namespace eval eco {
    variable taken {}
    variable touched [dict create]
}

proc eco::um {dbu} { ord::dbu_to_microns $dbu }

proc eco::place {inst} {
    lassign [$inst getLocation] x y
    list [eco::um $x] [eco::um $y]
}

proc eco::inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco::net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco::pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
    return $net
}

proc eco::unused {inst} {
    if {![string match "spare_*" [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# nearest unused spare of a master to a point in um
proc eco::take {master x y} {
    variable taken
    set best ""
    set chosen ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $taken [$inst getName]] >= 0 || ![eco::unused $inst]} continue
        lassign [eco::place $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen $inst
        }
    }
    if {$chosen eq ""} { error "eco: no unused $master left" }
    lappend taken [$chosen getName]
    $chosen setDoNotTouch 0
    puts [format "eco: %s taken, %.0f um from (%.0f, %.0f)" [$chosen getName] $best $x $y]
    return $chosen
}

proc eco::touch {net} {
    variable touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}

proc eco::attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    # A spare's tie net is dont_touch, which also bars taking a pin off it.
    set old [$iterm getNet]
    eco::touch $old
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } else {
        $iterm disconnect
    }
    $iterm connect $net
    eco::touch $net
}

proc eco::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists already" }
    return $net
}

# the output of a taken cell on a new net of the given name
proc eco::drive {inst pin name} {
    set net [eco::new_net $name]
    eco::attach $inst $pin $net
    return $net
}

# A used spare register joins the scan chain right after the nearest
# register on its clock net that feeds another register's scan input.
proc eco::stitch {flop} {
    set clock [eco::pin_net $flop CLK]
    lassign [eco::place $flop] x y
    set best ""
    foreach iterm [$clock getITerms] {
        set neighbour [$iterm getInst]
        if {$neighbour eq $flop || [$neighbour findITerm SCD] eq "NULL" || [eco::unused $neighbour]} continue
        set q [[$neighbour findITerm Q] getNet]
        if {$q eq "NULL"} continue
        set next ""
        foreach load [$q getITerms] {
            if {[[$load getMTerm] getName] eq "SCD" && [$load getInst] ne $flop} { set next $load }
        }
        if {$next eq ""} continue
        lassign [eco::place $neighbour] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set chosen [list $neighbour $q $next]
        }
    }
    if {$best eq ""} { error "eco: no chained register on the clock net of [$flop getName]" }
    lassign $chosen neighbour q next
    eco::attach $flop SCD $q
    eco::attach $flop SCE [eco::pin_net $neighbour SCE]
    eco::attach [$next getInst] SCD [eco::pin_net $flop Q]
    puts [format "eco: %s stitched after %s, before %s (%.0f um)" [$flop getName] [$neighbour getName] \
        [[$next getInst] getName] $best]
}

# Repeaters from spare strong buffers on a net that runs further than the
# reach of one driver: one buffer every step um from the source towards the
# sink, each from the cluster nearest its point.
proc eco::repeat {net_name sink_inst sink_pin step} {
    set net [eco::net $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    lassign [eco::place $driver] x0 y0
    lassign [eco::place $sink_inst] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int($length / $step)}]
    set source $net
    for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        set buffer [eco::take sg13g2_buf_4 [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        eco::attach $buffer A $source
        set source [eco::drive $buffer X "${net_name}_r$index"]
    }
    eco::attach $sink_inst $sink_pin $source
    return $count
}

# A spare buffer behind a net's driver, all of whose loads it then drives
proc eco::buffer {net_name} {
    set net [eco::net $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq ""} { error "eco: net $net_name has no driving cell" }
    lassign [eco::place $driver] x y
    set buffer [eco::take sg13g2_buf_4 $x $y]
    set output [eco::new_net "${net_name}_spare"]
    foreach load $loads {
        eco::attach [$load getInst] [[$load getMTerm] getName] $output
    }
    eco::attach $buffer A $net
    eco::attach $buffer X $output
    return $buffer
}

proc eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# A leaf of the clock tree for a new register: among the reference
# register's leaf and the other leaves below the nearest common net that
# has one with room, through buffers and inverters only and with the same
# inversion, the net with room under the fanout limit whose driver is
# nearest. Only leaves that clock scan registers count, so that a new
# register neither joins a macro's leaf nor misses a chain to join.
proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: [$net getName] has no driving cell"
}

proc eco::input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] has no input net"
}

# nets below a clock net through buffers and inverters, each with its
# inversion; clock gates end the search
proc eco::children {net parity} {
    set nets {}
    foreach iterm [eco::loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} continue
        set flip [expr {[string match "sg13g2_inv_*" $master] ? 1 - $parity : $parity}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] $flip] }
        }
    }
    return $nets
}

proc eco::leaf {reference x y limit} {
    set leaf [eco::pin_net $reference CLK]
    set ancestor $leaf
    set parity 0
    for {set depth 1} {$depth <= 20} {incr depth} {
        set driver [eco::driver $ancestor]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} break
        if {[string match "sg13g2_inv_*" $master]} { set parity [expr {1 - $parity}] }
        set ancestor [eco::input_net $driver]
        set candidates [list [list $ancestor 0]]
        for {set step 0} {$step < $depth} {incr step} {
            set below {}
            foreach item $candidates {
                lappend below {*}[eco::children {*}$item]
            }
            set candidates $below
        }
        set best ""
        foreach item $candidates {
            lassign $item net flip
            if {$flip != $parity || [llength [eco::loads $net]] >= $limit} continue
            set registers 0
            foreach iterm [eco::loads $net] {
                if {[[$iterm getInst] findITerm SCD] ne "NULL"} { incr registers }
            }
            if {!$registers} continue
            lassign [eco::place [eco::driver $net]] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set chosen $net
            }
        }
        if {$best ne ""} {
            puts [format "eco: clock leaf %s for (%.0f, %.0f), %.0f um from its driver" [$chosen getName] $x $y $best]
            return $chosen
        }
    }
    error "eco: no leaf with room near [$leaf getName]"
}

# Nets that the change loaded beyond the fanout limit: a spare strong
# buffer near the new loads takes them, and base loads nearest it as well
# until both sides are within the limit.
proc eco::fanout {limit} {
    variable touched
    variable taken
    foreach net [dict values $touched] {
        if {[$net getSigType] ne "SIGNAL" || [string match "spare_*_low_*" [$net getName]]} continue
        set loads [eco::loads $net]
        if {[llength $loads] <= $limit} continue
        set added {}
        set base {}
        foreach iterm $loads {
            if {[lsearch -exact $taken [[$iterm getInst] getName]] >= 0} { lappend added $iterm } else { lappend base $iterm }
        }
        set xs {}
        set ys {}
        foreach iterm $added {
            lassign [eco::place [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [eco::take sg13g2_buf_4 $x $y]
        set moved $added
        set order {}
        foreach iterm $base {
            lassign [eco::place [$iterm getInst]] bx by
            lappend order [list [expr {abs($bx - $x) + abs($by - $y)}] $iterm]
        }
        foreach item [lsort -real -index 0 $order] {
            if {[llength $loads] - [llength $moved] + 1 <= $limit} break
            lappend moved [lindex $item 1]
        }
        if {[llength $moved] > $limit} { error "eco: [$net getName] needs more than one buffer" }
        set output [eco::new_net "[$net getName]_eco"]
        foreach iterm $moved {
            eco::attach [$iterm getInst] [[$iterm getMTerm] getName] $output
        }
        eco::attach $buffer A $net
        eco::attach $buffer X $output
        puts "eco: [$net getName] had [llength $loads] loads; [$buffer getName] drives [llength $moved] of them"
    }
}

# Tie nets of the spares that were taken and left with no load are kept as
# they are: a tie cell that drives nothing stays in place, since no cell may
# be removed. Every touched net is routed again.
proc eco::route {} {
    variable touched
    puts "eco: [dict size $touched] nets routed again: [join [lsort [dict keys $touched]] {, }]"
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$::eco_route_args
}
