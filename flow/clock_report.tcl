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
