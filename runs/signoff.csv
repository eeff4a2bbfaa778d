name,figure,value
smap,bench_latency_cycles,980
smap,bench_selftest_cycles,10252
smap,bench_symbol_cycles,495
smap,cell_area_um2,286604
smap,core_area_um2,5.96735e+06
smap,die_area_um2,6.03034e+06
smap,excepted_endpoints,2248
smap,exceptions,18
smap,hold_slack_ns,0.05872
smap,max_delays_ns,26.25
smap,period_ns,6.25
smap,power_mw,125.564
smap,setup_slack_ns,0.210494
smap,synth_cells,8891
smap,timed_endpoints,13734
smap,wire_length_um,1.60914e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_selftest_cycles,10252
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,300619
smap_chain,core_area_um2,1.11126e+06
smap_chain,die_area_um2,1.13692e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.114322
smap_chain,period_ns,6.25
smap_chain,power_mw,26.8697
smap_chain,setup_slack_ns,0.039522
smap_chain,synth_cells,14211
smap_chain,timed_endpoints,10280
smap_chain,wire_length_um,1.08366e+06
