name,figure,value
smap,bench_latency_cycles,980
smap,bench_symbol_cycles,495
smap,cell_area_um2,229483
smap,core_area_um2,5.67545e+06
smap,die_area_um2,5.738e+06
smap,excepted_endpoints,2014
smap,exceptions,18
smap,hold_slack_ns,0.07574
smap,max_delays_ns,27.27
smap,period_ns,7.27
smap,power_mw,104.792
smap,setup_slack_ns,0.07248
smap,synth_cells,7876
smap,timed_endpoints,11396
smap,wire_length_um,1.32947e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,264659
smap_chain,core_area_um2,1.06141e+06
smap_chain,die_area_um2,1.08649e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.105548
smap_chain,period_ns,7.27
smap_chain,power_mw,22.4319
smap_chain,setup_slack_ns,0.446226
smap_chain,synth_cells,13129
smap_chain,timed_endpoints,8068
smap_chain,wire_length_um,1.03017e+06
