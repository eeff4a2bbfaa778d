# Global routing capacity and antenna diodes at the partitions' edges

# The router keeps the platform's small reserve, with which the top routes
# without overflow.
set_global_routing_layer_adjustment Metal2-TopMetal1 0.05

# The partitions' abstract states no antenna areas, so the router's own
# repair can't see a top wire that charges a gate inside a partition. Each
# partition input that the top drives gets a diode just outside the pin, and
# each top gate that a partition drives gets one beside it. Nets between two
# partitions are left alone, because the driving partition's pin joins them
# on the same layer as the receiving pin.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc partition? {inst} { expr {[[$inst getMaster] getName] eq "smap_chain"} }

proc add_diode {net x y group} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $::diode_master "partition_diode_[incr ::diode_count]"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $diode }
}

foreach partition [$block getInsts] {
    if {![partition? $partition]} continue
    set partition_box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set others [lmap other [$net getITerms] { expr {[partition? [$other getInst]] ? [continue] : $other} }]
        if {[$iterm isInputSignal]} {
            set drivers [lmap other $others { expr {[$other isOutputSignal] ? $other : [continue]} }]
            if {![llength $drivers] && ![llength [$net getBTerms]]} continue
            set group "NULL"
            if {[llength $drivers]} { set group [[[lindex $drivers 0] getInst] getGroup] }

            # just outside the partition, level with the pin
            set x [$pin xMin]
            set y [$pin yMin]
            if {[$pin yMax] >= [$partition_box yMax]} {
                set y [$partition_box yMax]
            } elseif {[$pin yMin] <= [$partition_box yMin]} {
                set y [expr {[$partition_box yMin] - [$::diode_master getHeight]}]
            } elseif {[$pin xMin] <= [$partition_box xMin]} {
                set x [expr {[$partition_box xMin] - [$::diode_master getWidth]}]
            } else {
                set x [$partition_box xMax]
            }
            add_diode $net $x $y $group
        } else {
            foreach other $others {
                if {![$other isInputSignal]} continue
                set gate [$other getInst]
                lassign [$gate getLocation] x y
                add_diode $net $x $y [$gate getGroup]
            }
        }
    }
}

global_connect
detailed_placement
puts "global_route: $::diode_count antenna diodes at the partitions"
