# Chain partition, from the clock tree to GDS

# clock tree
# Liberty's fanout limit of 8 binds the tree too, at the leaves and the root.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# timing repair behind the tree, against the mode SDC read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/smap_chain/cts_repair.tcl
export MODE_SDC = constraints/smap_chain.func.sdc
export SETUP_SLACK_MARGIN = 0.05
# Hold into the SRAM inputs needs this margin to stay met once the wires
# are extracted.
export HOLD_SLACK_MARGIN = 0.1
# The SRAM address pins' slew limit (0.595 ns at the slow corner) binds, and
# the extracted wires pushed two of them up to 16 ps over it, so slew is
# repaired behind the tree with a 20% margin.
export SLEW_MARGIN = 20

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/smap_chain/global_route.tcl

# setup repair on the extracted routed wires, whose nominal RC lies about 12%
# under the sign-off's slow corner, hence the wider margin
export POST_DETAIL_ROUTE_TCL = flow/smap_chain/route_repair.tcl
export ROUTE_SETUP_MARGIN = 0.15
export STAGE_SDC = flow/smap_chain/stages.sdc

# Fill cells only. Decap cells break Metal1 spacing beside some cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export SKIP_REPORT_METRICS = 1
