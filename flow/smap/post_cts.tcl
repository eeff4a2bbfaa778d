# Timing repair after the tree, with port budgets from the built tree

set ::clock_tree_built 1
read_sdc $::env(TOP_MODE_SDC)
read_sdc flow/smap/flow_budgets.sdc
estimate_parasitics -placement
report_clock_skew

# The tree reaches the partitions' clock pins about 0.15 ns too early at the
# slow corner: flat, their registers then sit up to 0.39 ns before the mean of
# the top's. A buffer at each pin's leaf driver delays the partition, sized so
# that the pins' arrivals rise by PARTITION_CLOCK_DELAY from the latest one
# and then by PARTITION_CLOCK_STEP from each partition to its east neighbour.
# The feedthrough and scan paths from one partition to the next then gain the
# step instead of losing the tree's spread.
#
# At the fast corner the same buffers can put a partition's pin after its
# west neighbour's, which the feedthrough's hold then pays (release 2.1:
# u_chain3 0.030 ns after u_chain2 at the fast corner, 0.024 ns before it at
# the slow one). Among the sizes that meet the slow target, the aim takes
# those that keep each pin at most PARTITION_CLOCK_FAST_STEP after its west
# neighbour at the fast corner.
proc pin_arrival {pin {scene slow}} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { error "no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}

proc size_buffers {instances choice} {
    foreach instance $instances cell $choice { $instance swapMaster [[ord::get_db] findMaster $cell] }
    estimate_parasitics -placement
}

# a buffer in front of the pin, at the pin's driver
proc insert_delay {name stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_pin [get_pins $name/clk]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    lassign [[$block findInst [get_full_name $driver]] getLocation] x y
    set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(PARTITION_CLOCK_CELLS) 0]] -load_pins $clock_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ${name}_clock_delay$stage \
        -net_name ${name}_clock$stage]
    $block findInst [get_full_name $buffer]
}

# scores compare item by item
proc score_less {left right} {
    foreach a $left b $right {
        if {$a < $b - 1e-6} { return 1 }
        if {$a > $b + 1e-6} { return 0 }
    }
    return 0
}

set block [ord::get_db_block]
set chains [lsort [lmap chain [get_cells -filter "ref_name == smap_chain"] { get_full_name $chain }]]
set latest [tcl::mathfunc::max {*}[lmap name $chains { pin_arrival [get_pins $name/clk] }]]
set tolerance $::env(PARTITION_CLOCK_TOLERANCE)
set step $::env(PARTITION_CLOCK_STEP)

# One buffer at every pin first. Where even the fastest size leaves a pin
# later than its target, all targets move up by the difference, since the
# step between neighbours matters more than the common delay.
set base [expr {$latest + $::env(PARTITION_CLOCK_DELAY)}]
set index 0
foreach name $chains {
    set delays($name) [list [insert_delay $name 1]]
    set fastest ""
    foreach cell $::env(PARTITION_CLOCK_CELLS) {
        size_buffers $delays($name) [list $cell]
        set arrival [pin_arrival [get_pins $name/clk]]
        if {$fastest eq "" || $arrival < $fastest} { set fastest $arrival }
    }
    puts [format "partition clock: %s at %.3f ns with the fastest buffer" $name $fastest]
    set base [expr {max($base, $fastest - $index * $step)}]
    incr index
}
puts [format "partition clock: targets from %.3f ns, %.3f ns after the latest pin" $base [expr {$base - $latest}]]

# Then each pin to its target, west to east, with up to three buffers in a
# row: where no size comes within the tolerance at the slow corner, one more
# goes in front of the pin. The sizes' delays are far apart, so two buffers
# often land nearer than one. A choice is scored by its slow miss over the
# tolerance first, then by its fast step over the bound, then by its slow
# miss, so the fast bound picks among the sizes that meet the slow target
# and adds no buffer of its own. A pin left over the fast bound is reported;
# the flat run's hold margins judge it.
set fast_step $::env(PARTITION_CLOCK_FAST_STEP)
set index 0
set west_fast ""
foreach name $chains {
    set target [expr {$base + $index * $step}]
    incr index
    set clock_pin [get_pins $name/clk]
    for {set stage 1} {$stage <= 3} {incr stage} {
        if {$stage > 1} { lappend delays($name) [insert_delay $name $stage] }

        # every pair of sizes for the newest buffer and the one before it
        set pair [lrange $delays($name) end-1 end]
        set choices [lmap cell $::env(PARTITION_CLOCK_CELLS) { list $cell }]
        if {[llength $pair] == 2} {
            set choices [concat {*}[lmap first $::env(PARTITION_CLOCK_CELLS) {
                lmap second $::env(PARTITION_CLOCK_CELLS) { list $first $second }
            }]]
        }
        set best ""
        foreach choice $choices {
            size_buffers $pair $choice
            set slow_miss [expr {abs([pin_arrival $clock_pin] - $target)}]
            set fast_over 0.0
            if {$west_fast ne ""} { set fast_over [expr {max(0.0, [pin_arrival $clock_pin fast] - $west_fast - $fast_step)}] }
            set score [list [expr {max(0.0, $slow_miss - $tolerance)}] $fast_over $slow_miss]
            if {$best eq "" || [score_less $score [lindex $best 0]]} {
                set best [list $score $choice]
            }
        }
        size_buffers $pair [lindex $best 1]
        set arrival [pin_arrival $clock_pin]
        set fast [pin_arrival $clock_pin fast]
        if {abs($arrival - $target) <= $tolerance} break
    }
    puts [format "partition clock: %s %s, arrival %.3f ns (target %.3f), fast %.3f ns (%s)" $name \
        [join [lmap instance $delays($name) { [$instance getMaster] getName }] " + "] $arrival $target $fast \
        [expr {$west_fast eq "" ? "westmost" : [format "%+.3f ns from the west neighbour, at most %+.3f" [expr {$fast - $west_fast}] $fast_step]}]]
    if {abs($arrival - $target) > $tolerance} {
        error [format "partition clock: %s arrives at %.3f ns, %.3f ns off its target %.3f, over the tolerance of %.3f ns" \
            $name $arrival [expr {$arrival - $target}] $target $tolerance]
    }
    if {$west_fast ne "" && $fast - $west_fast > $fast_step} {
        puts [format "partition clock: %s is %.3f ns over the fast bound, the least that the slow target allowed" \
            $name [expr {$fast - $west_fast - $fast_step}]]
    }
    set west_fast $fast
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# A buffer or inverter between every input port and its logic, kept as it
# is. The repairs in placement once put an inverter behind mat_valid in place
# of its buffer, and a later repair took the inverter away, so sign-off found
# the port on a gate.
proc port_buffer? {inst} { regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] }
proc antenna? {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk pclk}} continue
    set loads {}
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[port_buffer? $inst]} { set buffered 1 }
        if {[antenna? $inst] || [port_buffer? $inst] || [[$inst getMaster] isBlock]} continue
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {!$buffered && [llength $loads]} {
        set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name ${name}_port_buffer -net_name ${name}_buffered
        puts "post_cts: buffer put back behind port [$bterm getName]"
    }
}
# The core clock's scan outputs leave the last partition through port
# buffers beside its pins, which drive the wire to the ports in the channel
# west of the last bank. The repair left them at buf_1, whose 0.88 ns edge
# took the partition's shift budget for scan_out 0.02 ns past in the flat
# run, so they become buf_8 before they are kept.
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[[0-3]\]$} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![port_buffer? $inst]} { error "post_cts: [$bterm getName] has no port buffer" }
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        puts "post_cts: [$inst getName] behind [$bterm getName] to sg13g2_buf_8"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[port_buffer? [$iterm getInst]]} { [$iterm getInst] setDoNotTouch 1 }
    }
}
detailed_placement
estimate_parasitics -placement

# The stream banks' reads leave the macro about 5.3 ns after its clock, at
# the slow corner, and at 6.25 ns the read registers beside the pins kept
# only 0.08 ns. Each bank's clock pins therefore get a buffer of their own,
# fed from the net up the tree that leaves its reads nearest
# MACRO_CLOCK_ADVANCE ahead of the registers that take them, among the nets
# with room under the fanout limit. Their inputs, from registers with over
# 0.4 ns to spare, give up as much.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc only_input {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend found $iterm }
    }
    if {[llength $found] != 1} { return NULL }
    return [lindex $found 0]
}

proc iterm_arrival {iterm} {
    pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The BIST clock pin of a port is timed by the Liberty through the port's own
# clock pin alone, so both must stay on one net: a BIST clock left on the leaf
# would make test reads that sign-off does not see.
proc port_clock_pins {inst port} {
    set pins {}
    foreach name [list ${port}_CLK ${port}_BIST_CLK] {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { lappend pins $iterm }
    }
    set nets [lsort -unique [lmap iterm $pins { $iterm getNet }]]
    if {[llength $nets] != 1 || [lindex $nets 0] eq "NULL"} {
        error "macro clock: [$inst getName] port $port has its clock pins on [llength $nets] nets"
    }
    return $pins
}

# mean clock arrival at the registers that take the port's read data,
# through any buffers that repair put on the read nets
proc read_register_arrival {inst port} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set arrivals {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[[$cell getMaster] isSequential]} {
                set clock [$cell findITerm CLK]
                if {$clock ne "NULL"} { lappend arrivals [iterm_arrival $clock] }
            } elseif {[regexp {^sg13g2_buf_} [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    if {![llength $arrivals]} { error "macro clock: no read register behind [$inst getName]/${port}_DOUT" }
    expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc port_advance {inst port} {
    expr {[read_register_arrival $inst $port] - [iterm_arrival [$inst findITerm ${port}_CLK]]}
}

foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set name [$inst getName]

    # The tree builder may give the clock pins of a bank leaves of their
    # own. All four join port A's clock net, behind a buffer of the bank's
    # own: moved onto a tree net directly, two banks shared one buf_4 leaf,
    # whose slew slowed the reads by 0.1 ns.
    set clock [$inst findITerm A_CLK]
    set leaf [iterm_arrival $clock]
    set pins {}
    foreach port {A B} {
        foreach pin [list ${port}_CLK ${port}_BIST_CLK] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            if {[$iterm getNet] ne [$clock getNet]} {
                set net [$clock getNet]
                $iterm disconnect
                $iterm connect $net
            }
            lappend pins [get_pins "$name/$pin"]
        }
    }
    set buffer [insert_buffer -buffer_cell [get_lib_cells */[lindex $::env(MACRO_CLOCK_BUFFERS) end]] -load_pins $pins \
        -buffer_name [regsub -all {[^A-Za-z0-9_]} $name _]_clock -net_name [regsub -all {[^A-Za-z0-9_]} $name _]_clock]
    set input [only_input [$block findInst [get_full_name $buffer]]]

    # every net up the tree with room for the buffer, and the one that gives
    # the two ports' reads the mean advance nearest the aim
    set net [$input getNet]
    set candidates [list $net]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set upper [only_input [$driver getInst]]
        if {$upper eq "NULL"} break
        set net [$upper getNet]
        if {[llength [$net getITerms]] - 1 < $::env(MACRO_CLOCK_FANOUT)} { lappend candidates $net }
    }
    set buffer_inst [$block findInst [get_full_name $buffer]]
    set best ""
    foreach net $candidates {
        foreach cell $::env(MACRO_CLOCK_BUFFERS) {
            $buffer_inst swapMaster [[ord::get_db] findMaster $cell]
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set advances [list [port_advance $inst A] [port_advance $inst B]]
            set miss [expr {abs(([lindex $advances 0] + [lindex $advances 1]) / 2 - $::env(MACRO_CLOCK_ADVANCE))}]
            # a choice that leaves a port outside the range only as a last resort
            foreach advance $advances {
                if {$advance < $::env(MACRO_CLOCK_ADVANCE_MIN) || $advance > $::env(MACRO_CLOCK_ADVANCE_MAX)} { set miss [expr {$miss + 10}] }
            }
            if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $net $cell] }
        }
    }
    lassign $best miss net cell

    # One branch can step past the range by a whole level of the tree: on one
    # tree bank 1's own branch gave 0.18 ns and, one level up, 0.55 ns. Only
    # then does the upper net feed the bank's buffer through one or two
    # further buffers in series beside it, which take some of the advance
    # back.
    set stages {}
    if {$miss >= 10} {
        lassign [$buffer_inst getLocation] x y
        for {set stage 0} {$stage < $::env(MACRO_CLOCK_STAGES)} {incr stage} {
            set stage_name [regsub -all {[^A-Za-z0-9_]} $name _]_clock_stage$stage
            set stage_inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_STAGE_BUFFER)] $stage_name]
            $stage_inst setLocation $x $y
            $stage_inst setPlacementStatus PLACED
            lappend stages [list $stage_inst [odb::dbNet_create $block ${stage_name}_net]]
            [$stage_inst findITerm X] connect [lindex $stages end 1]
        }
        set best [list $miss $net $cell 0]
        for {set count 1} {$count <= [llength $stages]} {incr count} {
            foreach net $candidates {
                foreach stage $stages { [[lindex $stage 0] findITerm A] disconnect }
                set feed $net
                foreach stage [lrange $stages 0 [expr {$count - 1}]] {
                    [[lindex $stage 0] findITerm A] connect $feed
                    set feed [lindex $stage 1]
                }
                $buffer_inst swapMaster [[ord::get_db] findMaster $cell]
                $input disconnect
                $input connect $feed
                estimate_parasitics -placement
                set advances [list [port_advance $inst A] [port_advance $inst B]]
                set stage_miss [expr {abs(([lindex $advances 0] + [lindex $advances 1]) / 2 - $::env(MACRO_CLOCK_ADVANCE))}]
                foreach advance $advances {
                    if {$advance < $::env(MACRO_CLOCK_ADVANCE_MIN) || $advance > $::env(MACRO_CLOCK_ADVANCE_MAX)} { set stage_miss [expr {$stage_miss + 10}] }
                }
                if {$stage_miss < [lindex $best 0]} { set best [list $stage_miss $net $cell $count] }
            }
        }
        lassign $best miss net cell count
        foreach stage $stages { [[lindex $stage 0] findITerm A] disconnect }
        set feed $net
        foreach stage [lrange $stages 0 [expr {$count - 1}]] {
            [[lindex $stage 0] findITerm A] connect $feed
            set feed [lindex $stage 1]
        }
        foreach stage [lrange $stages $count end] {
            odb::dbInst_destroy [lindex $stage 0]
            odb::dbNet_destroy [lindex $stage 1]
        }
        puts "macro clock: $name fed through $count further buffers"
        set net $feed
    }
    $buffer_inst swapMaster [[ord::get_db] findMaster $cell]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement

    # the advance that each port's reads get, against their own registers
    foreach port {A B} {
        port_clock_pins $inst $port
        set advance [port_advance $inst $port]
        puts [format "macro clock: %s/%s behind %s on %s, arrival %.3f ns (leaf %.3f), %.3f ns ahead of its read registers" \
            $name $port $cell [$net getName] [iterm_arrival [$inst findITerm ${port}_CLK]] $leaf $advance]
        if {$advance < $::env(MACRO_CLOCK_ADVANCE_MIN) || $advance > $::env(MACRO_CLOCK_ADVANCE_MAX)} {
            error [format "macro clock: %s/%s is %.3f ns ahead of its read registers, outside %.2f to %.2f ns" \
                $name $port $advance $::env(MACRO_CLOCK_ADVANCE_MIN) $::env(MACRO_CLOCK_ADVANCE_MAX)]
        }
    }
}

# Setup only. On placement wires the east feedthrough registers read their
# clock about 0.5 ns later than the routed tree delivers it, and a hold
# repair here filled the partition's ft_out budget with delay cells that the
# routed design does not need. Hold is repaired from global routing on.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
