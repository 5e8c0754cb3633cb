name,figure,value
dmap,bench_llr_latency_cycles,92
dmap,bench_symbol_cycles,64
dmap,cell_area_um2,1.30137e+06
dmap,core_area_um2,3.14032e+06
dmap,die_area_um2,3.21916e+06
dmap,excepted_endpoints,1550
dmap,exceptions,30
dmap,hold_slack_ns,0.050032
dmap,llr_latency_over_symbol,28
dmap,max_delays_ns,6.2
dmap,period_ns,7.272
dmap,power_mw,106.426
dmap,setup_slack_ns,0.166586
dmap,synth_cells,51696
dmap,timed_endpoints,40111
dmap,wire_length_um,5.18764e+06
