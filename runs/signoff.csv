name,figure,value
smap,bench_latency_cycles,980
smap,bench_symbol_cycles,495
smap,cell_area_um2,226412
smap,core_area_um2,5.67545e+06
smap,die_area_um2,5.738e+06
smap,excepted_endpoints,1910
smap,exceptions,18
smap,hold_slack_ns,0.086806
smap,max_delays_ns,27.27
smap,period_ns,7.27
smap,power_mw,137.324
smap,setup_slack_ns,0.374967
smap,synth_cells,8974
smap,timed_endpoints,11299
smap,wire_length_um,1.25006e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,255010
smap_chain,core_area_um2,1.06141e+06
smap_chain,die_area_um2,1.08649e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.061675
smap_chain,period_ns,7.27
smap_chain,power_mw,28.6932
smap_chain,setup_slack_ns,0.111409
smap_chain,synth_cells,14250
smap_chain,timed_endpoints,7920
smap_chain,wire_length_um,1.01285e+06
