name,figure,value
smap,bench_latency_cycles,980
smap,bench_selftest_cycles,10252
smap,bench_symbol_cycles,495
smap,cell_area_um2,296043
smap,core_area_um2,5.96735e+06
smap,die_area_um2,6.03034e+06
smap,excepted_endpoints,2248
smap,exceptions,18
smap,hold_slack_ns,0.079499
smap,max_delays_ns,26.25
smap,period_ns,6.25
smap,power_mw,126.875
smap,setup_slack_ns,0.141147
smap,synth_cells,9046
smap,timed_endpoints,13734
smap,wire_length_um,1.7128e+06
smap_chain,bench_latency_cycles,980
smap_chain,bench_selftest_cycles,10252
smap_chain,bench_symbol_cycles,495
smap_chain,cell_area_um2,301659
smap_chain,core_area_um2,1.11126e+06
smap_chain,die_area_um2,1.13692e+06
smap_chain,excepted_endpoints,0
smap_chain,exceptions,4
smap_chain,hold_slack_ns,0.12344
smap_chain,period_ns,6.25
smap_chain,power_mw,27.081
smap_chain,setup_slack_ns,0.028325
smap_chain,synth_cells,14211
smap_chain,timed_endpoints,10280
smap_chain,wire_length_um,1.08238e+06
