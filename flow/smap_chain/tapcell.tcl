# Rows: cut around the macros with their halo

source $::env(FLOORPLAN_TCL)
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
