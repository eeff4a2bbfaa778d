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

# The top's core-clock chains run from u_chain0 east to u_chain3, so each
# instance takes its scan inputs at the west end of its north edge and gives
# its outputs at the east end: the hop to the next instance is then the
# channel alone. Left to the pin placer, which sees the scan ports unloaded
# and tied off, scan_out[0] stood at x = 298 um and the next instance's
# scan_in[0] at its east end, a hop of 1,590 um that, with the 0.77 ns from
# scan_in to the first register, took 2.07 ns of the 1.4 ns that version 3
# gives scan_out outside the partition in mode func. The heads and tails of
# the chains are stitched to these pins after global placement. The inputs
# stand scan_in[3] to scan_in[0] from the west corner, the outputs
# scan_out[0] to scan_out[3] from the east corner.
set scan_track 0.96
set scan_ports [get_ports {scan_in* scan_out*}]
if {[llength $scan_ports] != 8} { error "pins: [llength $scan_ports] scan ports, not 8" }
proc pin_size {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]
}
for {set chain 0} {$chain < 4} {incr chain} {
    set x_in [expr {$die_x0 + 2.4 + (3 - $chain) * $scan_track}]
    set x_out [expr {$die_x1 - 3.36 - $chain * $scan_track}]
    place_pin -pin_name scan_in\[$chain\] -layer Metal4 -location [list $x_in $die_y1] \
        -pin_size [pin_size scan_in\[$chain\]] -force_to_die_boundary
    place_pin -pin_name scan_out\[$chain\] -layer Metal4 -location [list $x_out $die_y1] \
        -pin_size [pin_size scan_out\[$chain\]] -force_to_die_boundary
}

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
