# Router settings of the partition

# Settings of the last repair on the routed wires, the one of the stages
# between instances
CHAIN_LAYOUT_VARS += STAGE_REPAIR_SETTINGS=tools/hooks/stage_repair.tcl
CHAIN_ROUTED_TOOLS = tools/chain.mk tools/hooks/stage_repair.tcl
