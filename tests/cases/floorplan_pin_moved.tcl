# Floorplan numbers of the placed partition excerpt beside it
set floorplan(cell_area) 202048.0
set floorplan(macro_area) 334233.0
set floorplan(utilization) 0.53
set floorplan(die) {0.00 0.00 891.84 1160.46}
set floorplan(core) {4.80 7.56 887.04 1152.90}
set floorplan(halo) 10.0
set floorplan(matrix_master) RM_IHPSG13_1P_256x48_c2_bm_bist
set floorplan(bank_master) RM_IHPSG13_2P_256x32_c2_bm_bist
set floorplan(matrix_upper_y) 956.34
set floorplan(matrix_lower_y) 699.30
set floorplan(bank_upper_y) 434.70
set floorplan(bank_lower_y) 83.16
set floorplan(feedthrough_bottom) 585.60
set floorplan(feedthrough_pitch) 0.96
set floorplan(strap_width) 1.00
set floorplan(strap_spacing) 2.78
set floorplan(strap_pitch) 151.20
set floorplan(strap_offset) 95.89
