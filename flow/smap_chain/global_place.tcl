# After global placement: self-test registers to their macros, clock gates
# to their registers, then scan chains by location

source flow/bist_place.tcl
source flow/gate_place.tcl
source flow/smap_chain/scan_stitch.tcl

# Spares over the whole core but the feedthrough band and the side strips,
# whose stages run at their budgets, with extra clusters at the sample outputs
# and the command registers under the north pins
set core_box [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core_box dx]]
set core_height [ord::dbu_to_microns [$core_box dy]]
set ft_heights {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match "ft_in*" [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend ft_heights [expr {[ord::dbu_to_microns [$box yMin]] - [ord::dbu_to_microns [$core_box yMin]]}]
}
set ft_low [expr {[tcl::mathfunc::min {*}$ft_heights] - 40}]
set ft_high [expr {[tcl::mathfunc::max {*}$ft_heights] + 40}]
set spare_region [list 0 0 $core_width $core_height]
set spare_keepouts [list \
    [list 0 $ft_low $core_width $ft_high] \
    [list 0 0 40 $core_height] \
    [list [expr {$core_width - 40}] 0 $core_width $core_height]]
set spare_pitch {225 235}
set spare_hot {u_readout.smp_* 2 u_readout.phase* 1 rd_count_q* 1 mw_addr_q* 1}
source flow/spares.tcl
