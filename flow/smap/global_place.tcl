# After global placement: branch registers to their pins, the core reset
# register to the middle of its loads, self-test registers to their macros,
# clock gates to their registers, then scan chains by location and delay
# cells on outputs with a hold budget

source flow/smap/branch_place.tcl
source flow/smap/reset_place.tcl
source flow/bist_place.tcl
source flow/gate_place.tcl
source flow/smap/scan_stitch.tcl
source flow/smap/budget_delays.tcl

# Spares in the strip above the partitions, one cluster every 380 um, with
# extra clusters at the registers, the sequencer, the branch registers and the
# port registers, where a late change is most likely
set core_box [[ord::get_db_block] getCoreArea]
set strip_bottom 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "smap_chain"} continue
    set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]] - [ord::dbu_to_microns [$core_box yMin]])}]
}
set spare_region [list 0 [expr {$strip_bottom + 5}] [ord::dbu_to_microns [$core_box dx]] [ord::dbu_to_microns [$core_box dy]]]
set spare_keepouts {}
set spare_pitch {380 140}
set spare_hot {u_regs.* 3 u_apb.* 1 u_sequencer.* 2 u_branch0.* 1 u_branch1.* 1 u_branch2.* 1 u_branch3.* 1 u_point_port.* 1 u_matrix_port.* 1}
source flow/spares.tcl
