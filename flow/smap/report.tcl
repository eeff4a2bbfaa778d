# Timing, clock tree and area of one stage, with its DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
set constraints [expr {[env_var_exists_and_non_empty REPORT_SDC] ? $::env(REPORT_SDC) : $stage}]
load_design $stage.odb $constraints.sdc

set out $::env(REPORT_DIR)
file mkdir $out

# Extracted parasitics are timed as read back from SPEF, the way sign-off
# reads them, and not straight from the extractor's session.
if {[env_var_equals REPORT_EXTRACT 1]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/smap.spef
    read_spef $out/smap.spef
} else {
    estimate_parasitics -placement
}
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -sort_by_slack > $out/hold_slow.rpt

set summary [open $out/summary.txt w]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set line [format "%-5s %s worst %.3f tns %.3f" $corner $side \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        puts $line
        puts $summary $line
    }
}

# Rising-edge clock arrival at the registers and at the partitions' clock pins
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
foreach corner $::env(CORNERS) {
    foreach kind {registers partitions macros} { set times($kind) {} }
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
        set kind [expr {[$master getName] eq "smap_chain" ? "partitions" : ([$master isBlock] ? "macros" : "registers")}]
        set time [clock_arrival $pin $corner]
        if {$time ne ""} { lappend times($kind) $time }
    }
    foreach kind {registers partitions macros} {
        set values $times($kind)
        if {![llength $values]} continue
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%-5s clk at %-10s %5d min %.3f mean %.3f max %.3f spread %.3f" $corner $kind [llength $values] $low $mean $high [expr {$high - $low}]]
        puts $line
        puts $summary $line
    }
}
close $summary

# Latency with the partitions' own insertion delay from their timing views
set latency [open $out/clock_latency.rpt w]
foreach corner $::env(CORNERS) {
    puts $latency "corner $corner"
    with_output_to_variable skew { report_clock_skew -include_internal_latency -corner $corner -clock clk }
    with_output_to_variable insertion { report_clock_latency -include_internal_latency -corner $corner -clock clk }
    puts $latency "$skew\n$insertion"
}
close $latency
report_design_area
report_cell_usage -verbose > $out/cells.rpt
write_def $out/smap.def
write_verilog -remove_cells [find_physical_only_masters] $out/smap.v
