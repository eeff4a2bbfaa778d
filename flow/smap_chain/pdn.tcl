# Power grid: Metal1 rails, Metal5 straps across, TopMetal1 straps up as the supply pins

source $::env(FLOORPLAN_TCL)

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# At this pitch the strips of rows beside each macro, some 45 um wide, still
# cross a whole strap pair.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 37.8 -offset 13.6
# One cut column a rail: the full stack under each strap took seven of the
# eighteen Metal2 tracks of a routing cell in the transform band.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 1

# The Metal5 pairs sit so that the feedthrough band falls between two of them.
add_pdn_stripe -grid core -layer Metal5 -width $floorplan(strap_width) -spacing $floorplan(strap_spacing) \
    -pitch $floorplan(strap_pitch) -offset $floorplan(strap_offset)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# memories: Metal5 across their Metal4 supply columns
# The memory grid keeps a halo of 1 um only, so that the rails of the rows
# just beside a macro still get their vias up.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells [list $floorplan(matrix_master) $floorplan(bank_master)] \
    -halo {1 1}
add_pdn_stripe -grid memory -layer Metal5 -width 2.2 -spacing 2.2 -pitch 15.12 -offset 4.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
