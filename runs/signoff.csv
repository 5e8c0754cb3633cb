name,figure,value
dmap,bench_llr_latency_cycles,92
dmap,bench_symbol_cycles,64
dmap,cell_area_um2,1.25895e+06
dmap,core_area_um2,3.14032e+06
dmap,die_area_um2,3.21916e+06
dmap,excepted_endpoints,1400
dmap,exceptions,28
dmap,hold_slack_ns,0.049978
dmap,llr_latency_over_symbol,28
dmap,max_delays_ns,5
dmap,period_ns,7.272
dmap,power_mw,105.285
dmap,setup_slack_ns,0.058342
dmap,synth_cells,51024
dmap,timed_endpoints,39943
dmap,wire_length_um,4.91301e+06
