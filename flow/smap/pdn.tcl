# Top power grid

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 carries power alone and forms the block's supply pins. The grid
# fills the sample band under the partitions with a pair of 2 um TopMetal2
# straps, whose upper one lay 4.56 um from the first 8 um strap at an offset
# of 20 um once the band was 28 um tall, under the 5.0 um that the kit asks
# beside a wide line (TM2.bR). At 24 um the gap is 8.56 um.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid top -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 24.0
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions, through their TopMetal1 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells smap_chain
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Stream banks: the supply pins run upright on Metal4, so Metal5 straps
# cross them and climb to the TopMetal1 straps above.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid bank -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}
