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

# partition port budgets, version 3, for the 6.25 ns clock, from the flat run
# of the first layouts at 6.25 ns (doc/plan.rst, "Partition port budgets");
# versions 1 and 2 are kept in constraints/
[[timing.port]]
name = "bc_*"
input_ns = [0.0, 0.95]

[[timing.port]]
name = "mw_*"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.9]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.1]

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 1.5]

[[timing.port]]
name = "bist_done"
output_ns = [0.0, 1.5]

[[timing.port]]
name = "bist_fail*"
output_ns = [0.0, 1.5]

[[timing.port]]
name = "smp_*"
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ft_in*"
input_ns = [0.0, 2.05]

[[timing.port]]
name = "ft_out*"
output_ns = [0.0, 1.7]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.85]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.4]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.95]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"
