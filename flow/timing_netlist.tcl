# Routed netlist for timing, with the antenna diodes that the SPEF holds
#
# The flow's netlist leaves out every physical-only cell, the diodes
# included. A diode that sits inside a net's RC tree then drops the node, the
# timer cuts the tree there, and the loads behind it lose their wire delay:
# flat timing read 0.111 ns too little on u_chain0/scan_in[3].

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set removed [lsearch -all -inline -not -glob [find_physical_only_masters] *antenna*]
write_verilog -remove_cells $removed $::env(TIMING_NETLIST)
