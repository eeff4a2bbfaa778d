# Placed partition as DEF and netlist, for the checks and tools outside the flow

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

file mkdir $::env(EXPORT_DIR)
write_def $::env(EXPORT_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(EXPORT_DIR)/$::env(DESIGN_NAME).v
