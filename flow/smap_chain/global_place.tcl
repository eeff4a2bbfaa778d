# After global placement: clock gates to their registers, then scan chains by location

source flow/gate_place.tcl
source flow/smap_chain/scan_stitch.tcl
