# Global-route congestion of a routed layout, written as a heat map table
#
# The heat maps hold data only with the GUI running, so this script runs with
# -gui on an offscreen display and exits at the end.

foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

set_routing_layers -signal $::env(PICTURE_LAYERS)
foreach {layers adjustment} $::env(PICTURE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::dump_heatmap Routing $::env(PICTURE_CSV)
exit
