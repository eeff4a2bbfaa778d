# After global placement: branch registers to their pins, then scan chains by location

source flow/smap/branch_place.tcl
source flow/smap/scan_stitch.tcl
