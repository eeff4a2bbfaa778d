# Router settings of the top level

# Timing repair on extracted parasitics once the top is routed, with the
# router's own post-route repair
TOP_LAYOUT_VARS += POST_DETAIL_ROUTE_TCL=tools/hooks/top_routed_timing.tcl
TOP_LAYOUT_VARS += PNR_AREA_PER_PERIOD=20
TOP_LAYOUT_TOOLS = tools/top.mk tools/hooks/top_routed_timing.tcl
