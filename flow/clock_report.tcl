# Clock insertion delay and skew at the registers, corner by corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty CLOCK_SPEF]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Arrival of the rising edge at a clock pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

set report $::env(REPORTS_DIR)/$::env(CLOCK_REPORT)
set out [open $report w]
puts $out [format "%-6s %-9s %6s %8s %8s %8s %8s" corner sinks count min mean max skew]
foreach corner $::env(CORNERS) {
    foreach kind {registers macros} { set times($kind) {} }
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend times($kind) $time }
    }
    foreach kind {registers macros} {
        set values $times($kind)
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $out [format "%-6s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
    }
}
close $out
puts [exec cat $report]

# Gated branches against the free tree: each clock gate's registers, the
# distance from the gate to their centre, and their mean arrival against the
# registers that no gate drives.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[registers_below [$out getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match "*slgcp*" $master]} {
            lappend found $iterm
        }
    }
    return $found
}

set block [ord::get_db_block]
set gated_pins [dict create]
set gates {}
foreach inst [$block getInsts] {
    if {![string match "*slgcp*" [[$inst getMaster] getName]]} continue
    set pins [registers_below [[$inst findITerm GCLK] getNet]]
    lappend gates [list $inst $pins]
    foreach pin $pins { dict set gated_pins [[$pin getInst] getName] 1 }
}

if {[llength $gates]} {
    set out [open $report a]
    puts $out ""
    puts $out [format "%-48s %5s %9s %9s" gate regs distance "arrival-free"]
    set corner [lindex $::env(CORNERS) 0]
    set free {}
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[dict exists $gated_pins [$inst getName]] || [[$inst getMaster] isBlock]} continue
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend free $time }
    }
    set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
    foreach gate $gates {
        lassign $gate inst pins
        lassign [$inst getLocation] gate_x gate_y
        set xs {}
        set ys {}
        set gate_times {}
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            set time [clock_arrival [get_pins [$pin getName]] $corner]
            if {$time ne ""} { lappend gate_times $time }
        }
        if {![llength $pins]} {
            puts $out [format "%-48s %5d" [$inst getName] 0]
            continue
        }
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
        set distance [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y) / [$block getDbUnitsPerMicron]}]
        set offset [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times] - $free_mean}]
        puts $out [format "%-48s %5d %9.1f %9.3f" [$inst getName] [llength $pins] $distance $offset]
    }
    puts $out [format "%s: %d gated registers, %d free, free mean %.3f ns" $corner [dict size $gated_pins] \
        [llength $free] $free_mean]
    close $out
    puts [exec tail -n [expr {[llength $gates] + 2}] $report]
}
