# Branch registers at their partition pins
#
# Global placement spreads each branch fence's registers over the whole
# north edge of its partition, up to 360 um from the pins they drive. The
# partition budgets count every picosecond of that wire, so each register
# that drives a broadcast, matrix-write, configuration or reset pin, and the
# test-mode multiplexer in front of the reset pin, is moved over its pin. The
# detailed placer then legalizes them inside the fence.

set block [ord::get_db_block]
set ::core [$block getCoreArea]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# fence of a partition's branch registers, as {xlo ylo xhi}, from its first
# row that lies wholly above the partition
proc fence_span {name} {
    set region [[ord::get_db_block] findRegion $name]
    if {$region eq "NULL"} { error "branch_place: no region $name" }
    set box [lindex [$region getBoundaries] 0]
    set origin [$::core yMin]
    set bottom [expr {$origin + (([$box yMin] - $origin + $::row_height - 1) / $::row_height) * $::row_height}]
    list [$box xMin] $bottom [$box xMax]
}

proc move_over {inst x row span} {
    lassign $span xlo ylo xhi
    set width [[$inst getMaster] getWidth]
    set x [expr {max($xlo, min($x - $width / 2, $xhi - $width))}]
    set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $::site_width) * $::site_width}]
    $inst setLocation $x [expr {$ylo + $row * $::row_height}]
    $inst setPlacementStatus PLACED
}

set moved 0
foreach chain [$block getInsts] {
    if {[[$chain getMaster] getName] ne "smap_chain"} continue
    regexp {(\d+)$} [$chain getName] -> index
    set span [fence_span branch$index]

    set pins {}
    foreach iterm [$chain getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(rst_n|bc_|mw_|cfg_)} [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
    }

    # Neighbouring pins take the first three rows in turn, so that the
    # legalizer has little to move.
    set count 0
    foreach pair [lsort -integer -index 0 $pins] {
        lassign $pair x iterm
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set row [expr {$count % 3}]
        incr count
        if {[[$driver getMaster] isSequential]} {
            move_over $driver $x $row $span
            incr moved
            continue
        }

        # a multiplexer or buffer: the register behind it goes one row up
        move_over $driver $x 0 $span
        incr moved
        foreach input [$driver getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set source [net_driver [$input getNet]]
            if {$source ne "" && [[$source getMaster] isSequential]} {
                move_over $source $x 1 $span
                incr moved
            }
        }
    }
}
# The registers that take a partition's self-test results go over their pins
# as well, in the rows above the input registers. Left to the placer, they
# sit by their loads in the middle of the fence, and the partition's weak
# output buffer then drives up to 600 um of wire, which the outside's share
# of the bist_done setup budget cannot hold.
foreach chain [$block getInsts] {
    if {[[$chain getMaster] getName] ne "smap_chain"} continue
    regexp {(\d+)$} [$chain getName] -> index
    set span [fence_span branch$index]
    set count 0
    foreach iterm [$chain getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![string match bist_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$load eq $iterm || ![[$inst getMaster] isSequential]} continue
            move_over $inst $x [expr {3 + $count % 3}] $span
            incr count
            incr moved
        }
    }
    if {$count != 5} { error "branch_place: [$chain getName] has $count self-test result registers, not 5" }
}
puts "branch_place: $moved cells moved over their partition pins"
