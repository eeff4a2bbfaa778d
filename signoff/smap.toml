# Top level: implementation part of the sign-off configuration
include = "signoff/smap.limits.toml"
design = "design.json"
patience = 3

# Over 10,000 cells the kit's extra rules are left out, as at a release; on
# this 5.7 mm2 die they took over two hours of the first whole run.
[decks]
extra_rules = false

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

# Scan stitching puts the top's flops of chains 0 to 3 between the scan_in
# ports and the first partition, so the four u_chain0/scan_in pins are
# rewired from the ports to the top's last scan flops. In functional mode they
# are held at 0: the partition's own equivalence (scan_en at 0) proves that it
# never reads scan_in while scan_en is low, so their value changes nothing.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_chain0/scan_in[0]" = 0, "u_chain0/scan_in[1]" = 0, "u_chain0/scan_in[2]" = 0, "u_chain0/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the four u_chain0/scan_in pins that stitching rewires are unread by the partition while scan_en is 0"

# Shift-mode port budgets, which are the project's to set. The functional
# ports keep their functional budgets in shift, so that one set of board and
# tester timings serves both modes, and the 40 ns shift cycle meets them with
# room to spare.
[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "mat_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "smp*"
modes = ["shift"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "rxf_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The tester drives scan_in and samples scan_out a quarter of the 40 ns shift
# cycle from the clock edge, on clk for chains 0 to 3 and on pclk for chain 4.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "APB address bits 1:0 are ignored and the access starts in the setup phase, so the slave never reads apb_penable"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[31]"]
reason = "no register has a field in bits 23 or 31: HT_CSD holds four 7-bit shifts in bytes 0 to 3, and the other registers end at bit 15"

[[allow]]
what = "unread_input"
names = ["pt_data[27]", "pt_data[28]", "pt_data[29]", "mat_data[59]", "mat_data[60]", "mat_data[61]", "mat_data[62]", "mat_data[63]"]
reason = "reserved bits of the point and matrix words, written as 0 and ignored"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge"]
reason = "four-phase handshake: each side takes the other's request or acknowledge through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.acc_addr", "u_apb.acc_write", "u_apb.acc_wdata", "u_regs.acc_rdata", "u_regs.acc_err"]
reason = "held still while a request is pending: the core takes address and write data in the first cycle of the synchronized request, and the APB side takes read data and error once the synchronized acknowledge arrives"
