# Timing of the paths that the metal-only change made, on the sign-off
# parasitics of the changed top: setup at the slow corner, hold at the fast

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef
set_propagated_clock [all_clocks]

set nets [get_nets eco_*]
if {![llength $nets]} { error "eco_paths: no net of the change" }
set out [open $::env(ECO_PATHS) w]
puts $out "Paths through the nets of the change ([llength $nets] nets), mode SDC $::env(ECO_SDC)\n"
with_output_to_variable setup { report_checks -path_delay max -corner slow -through $nets -group_path_count 40 -endpoint_path_count 1 -format end }
with_output_to_variable hold { report_checks -path_delay min -corner fast -through $nets -group_path_count 40 -endpoint_path_count 1 -format end }
with_output_to_variable worst { report_checks -path_delay max -corner slow -through $nets -fields {cap slew} -digits 3 }
puts $out "Setup, slow corner\n$setup\nHold, fast corner\n$hold\nWorst setup path\n$worst"
close $out
