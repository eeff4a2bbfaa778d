# Timing and area after global placement, and the DEF for pictures

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format full_clock_expanded > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -sort_by_slack > $out/hold_fast.rpt
set summary [open $out/summary.txt w]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set line [format "%-5s %s wns %.3f tns %.3f" $corner $side \
            [worst_negative_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        puts $line
        puts $summary $line
    }
}
close $summary
report_design_area
report_cell_usage -verbose > $out/cells.rpt
write_def $out/smap.def
