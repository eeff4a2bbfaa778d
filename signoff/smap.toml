# Top level: implementation part of the sign-off configuration
include = "signoff/smap.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/smap/synth/smap.v"
def = "build/smap/final/smap.def"
gds = "build/smap/final/smap.gds"

[[mode]]
name = "func"
sdc = ["constraints/smap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smap.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

[[macro]]
name = "smap_chain"
lef = "build/smap_chain/views/smap_chain.lef"
gds = "build/smap_chain/final/smap_chain.gds"
lib = { slow = "build/smap_chain/views/smap_chain_slow.lib", typical = "build/smap_chain/views/smap_chain_typ.lib", fast = "build/smap_chain/views/smap_chain_fast.lib" }

# drivers and loads of every port, the same at both levels
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# reset pins reach only their synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through two-register synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
