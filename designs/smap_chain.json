{
 "top": "smap_chain",
 "files": [
  "rtl/smap_clock_gate.sv",
  "rtl/smap_sine_rom.sv",
  "rtl/smap_sram_2p.sv",
  "rtl/smap_sram_1p.sv",
  "rtl/smap_bist.sv",
  "rtl/smap_matrix_store.sv",
  "rtl/smap_mapper.sv",
  "rtl/smap_butterfly.sv",
  "rtl/smap_xform.sv",
  "rtl/smap_readout.sv",
  "rtl/smap_chain.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "smap_tb",
  "files": [
   "rtl/smap_sync.sv",
   "rtl/smap_reset_sync.sv",
   "rtl/smap_reset_branch.sv",
   "rtl/smap_regs.sv",
   "rtl/smap_apb.sv",
   "rtl/smap_rotator.sv",
   "rtl/smap_preamble.sv",
   "rtl/smap_broadcast.sv",
   "rtl/smap_point_port.sv",
   "rtl/smap_sequencer.sv",
   "rtl/smap_matrix_port.sv",
   "rtl/smap_branch.sv",
   "rtl/smap.sv",
   "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
   "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
   "tb/smap_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=gf20",
   "+test=mixed40+fullscale+ht40",
   "+test=swap",
   "+test=nomatrix",
   "+test=jit",
   "+test=errors",
   "+test=rst_core",
   "+test=rst_apb",
   "+test=rst_min+test_mode_edges",
   "+test=bist+corners",
   "+test=bist_faults"
  ],
  "instance": "dut.u_chain0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/smap_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/smap_chain/config.mk",
  "sdc": [
   "constraints/smap_chain.func.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}