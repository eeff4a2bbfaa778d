# Abstract and timing view of a block at the one corner that CORNERS names

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)

# The mode SDC is read without its port drivers. write_timing_model would
# otherwise count the driving cell of the clock port into every arc, and the
# level above adds its own driver anyway.
rename ::sta::set_driving_cell ::sta::set_driving_cell_of_mode
proc ::sta::set_driving_cell {args} {}
rename ::set_driving_cell {}
proc ::set_driving_cell {args} {}

# A routed block is timed on the wires that its sign-off extracted at this
# corner, behind its clock tree.
set routed [env_var_exists_and_non_empty VIEW_SPEF_DIR]
if {$routed} { set ::clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set spef_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    read_spef $::env(VIEW_SPEF_DIR)/[dict get $spef_names $::env(CORNERS)].spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {[env_var_equals VIEW_LEF 1]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
