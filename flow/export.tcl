# A stage's layout as DEF and netlist, for the checks and tools outside the flow

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[env_var_exists_and_non_empty EXPORT_STAGE] ? $::env(EXPORT_STAGE) : "3_place"}]
set constraints [expr {[env_var_exists_and_non_empty EXPORT_SDC] ? $::env(EXPORT_SDC) : $stage}]
load_design $stage.odb $constraints.sdc

file mkdir $::env(EXPORT_DIR)
write_def $::env(EXPORT_DIR)/$::env(DESIGN_NAME).def
write_verilog -remove_cells [find_physical_only_masters] $::env(EXPORT_DIR)/$::env(DESIGN_NAME).v
