# Partition floorplan figures at 54% of the core, one point over the target
set floorplan(cell_area) 251224.4
set floorplan(macro_area) 334233.0
set floorplan(core) {4.80 7.56 918.24 1194.48}
