# Pin placement: commands, configuration and self-test north, samples south, feedthrough west to east

source $::env(FLOORPLAN_TCL)

# feedthrough, each bit at the same height on both edges
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
set block [ord::get_db_block]
set bits 0
foreach bterm [$block getBTerms] {
    if {![regexp {^ft_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set y [expr {$floorplan(feedthrough_bottom) + $bit * $floorplan(feedthrough_pitch)}]
    place_pin -pin_name ft_in\[$bit\] -layer Metal5 -location [list $die_x0 $y] -force_to_die_boundary
    place_pin -pin_name ft_out\[$bit\] -layer Metal5 -location [list $die_x1 $y] -force_to_die_boundary
    incr bits
}
if {$bits == 0} { error "no feedthrough ports found" }

# north and south edges
set north [get_ports {bc_* mw_* cfg_* bist_* clk rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names [get_ports smp_*] -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4

# Place each pin again where it stands, which fixes it, so that the flow's
# later pin placement leaves it there.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ft_* $name]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $y] -pin_size $size
}
