# Chain partition: the part of the sign-off configuration that its release
# and its spare trial share

[[mode]]
name = "func"
sdc = ["constraints/smap_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smap_chain.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]

# drivers and loads of every port, the same at both levels
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# partition port budgets, version 2, from the first flat run of the routed
# assembly (runs/, "First flat timing run"); version 1 is kept in
# constraints/smap_chain.budgets_v1.sdc
[[timing.port]]
name = "bc_*"
input_ns = [0.0, 1.85]

[[timing.port]]
name = "mw_*"
input_ns = [0.0, 1.15]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 1.4]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.35]

[[timing.port]]
name = "smp_*"
output_ns = [0.0, 5.25]

[[timing.port]]
name = "ft_in*"
input_ns = [0.0, 1.7]

[[timing.port]]
name = "ft_out*"
output_ns = [0.0, 1.3]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.45]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 11.05]

# The partition's reset comes from the top, whose multiplexer selects the
# reset pin in test mode, so the chain reads nothing from its test_mode port.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "interface port of the partition; the reset bypass of test mode sits in the top"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
