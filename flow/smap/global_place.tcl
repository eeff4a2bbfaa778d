# After global placement: branch registers to their pins, clock gates to their
# registers, then scan chains by location

source flow/smap/branch_place.tcl
source flow/gate_place.tcl
source flow/smap/scan_stitch.tcl
