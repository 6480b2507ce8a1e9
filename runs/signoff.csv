name,figure,value
mre,bench_copies_per_cycle,0.8
mre,bench_latency_cycles,12
mre,cell_area_um2,5932.82
mre,core_area_um2,47701.1
mre,die_area_um2,49658.8
mre,excepted_endpoints,552
mre,exceptions,26
mre,hold_slack_ns,0.006102
mre,max_delays_ns,10.889
mre,period_ns,0.889
mre,power_mw,74.1996
mre,setup_slack_ns,0.062918
mre,synth_cells,23874
mre,timed_endpoints,43176
mre,wire_length_um,662594
