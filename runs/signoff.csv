name,figure,value
smap,bench_latency_cycles,980
smap,bench_selftest_cycles,10252
smap,bench_symbol_cycles,495
smap,cell_area_um2,292109
smap,core_area_um2,5.79831e+06
smap,die_area_um2,5.85794e+06
smap,excepted_endpoints,2228
smap,exceptions,19
smap,hold_slack_ns,0.071364
smap,max_delays_ns,43.75
smap,period_ns,6.25
smap,power_mw,126.459
smap,setup_slack_ns,0.160752
smap,synth_cells,8705
smap,timed_endpoints,13630
smap,wire_length_um,1.60786e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_selftest_cycles,10252
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,286448
smap_chain,core_area_um2,1.08418e+06
smap_chain,die_area_um2,1.10953e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.107397
smap_chain,period_ns,6.25
smap_chain,power_mw,26.9709
smap_chain,setup_slack_ns,0.064483
smap_chain,synth_cells,14183
smap_chain,timed_endpoints,9312
smap_chain,wire_length_um,1.07054e+06
