# Synthesis of one level at the slow corner
#
# Words: top, netlist, stages folder, thread count, then KEY=VALUE pairs:
# LIBS (standard cells first, macros last), LEF, SDC, SDC_DIRS, FILES, DONT_USE, FREE, RESET,
# and GROUPED=1 for a run grouped by module.

lassign $argv top netlist stages threads
set settings [dict create]
foreach word [lrange $argv 4 end] {
    regexp {^([A-Z_]+)=(.*)$} $word -> key value
    dict set settings $key $value
}

set_thread_count $threads

# libraries
foreach lib [dict get $settings LIBS] { read_liberty $lib }
read_lef [dict get $settings LEF]
set_dont_use [dict get $settings DONT_USE]

# The library itself bars the clock gate that the RTL instantiates.
unset_dont_use [dict get $settings FREE]

# Keep every register of the text, constant and duplicate ones included, so
# that the sign-off check of registers against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $settings RESET]

read_rtl -top $top {*}[dict get $settings FILES]

# The grouped run is for area by unit only. Every module keeps its cells as a
# group while logic is still optimised across the borders, and the flat
# netlist starts each made-up name with its module path.
set grouped [expr {[dict exists $settings GROUPED] && [dict get $settings GROUPED]}]
if {$grouped} {
    set_keep_hierarchy -all -across
}

link_design $top

foreach dir [dict get $settings SDC_DIRS] { set read_dirs([file normalize $dir]) 1 }
set sdc_options {}
foreach dir [array names read_dirs] { lappend sdc_options -read_dir $dir }
foreach sdc [dict get $settings SDC] { read_sdc {*}$sdc_options $sdc }

synthesize -effort high -stages $stages

# reports
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5

if {$grouped} {
    write_netlist -flat -paths $netlist
} else {
    write_netlist $netlist
}
