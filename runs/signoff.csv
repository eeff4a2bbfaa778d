name,figure,value
smap,bench_latency_cycles,980
smap,bench_symbol_cycles,495
smap,cell_area_um2,231517
smap,core_area_um2,5.67545e+06
smap,die_area_um2,5.738e+06
smap,excepted_endpoints,2014
smap,exceptions,18
smap,hold_slack_ns,0.073324
smap,max_delays_ns,26.25
smap,period_ns,6.25
smap,power_mw,125.321
smap,setup_slack_ns,0.021656
smap,synth_cells,7783
smap,timed_endpoints,11396
smap,wire_length_um,1.30492e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,272770
smap_chain,core_area_um2,1.06141e+06
smap_chain,die_area_um2,1.08649e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.110906
smap_chain,period_ns,6.25
smap_chain,power_mw,26.9694
smap_chain,setup_slack_ns,0.133487
smap_chain,synth_cells,13484
smap_chain,timed_endpoints,8490
smap_chain,wire_length_um,1.00792e+06
