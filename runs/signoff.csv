name,figure,value
mre,bench_copies_per_cycle,0.8
mre,bench_latency_cycles,12
mre,cell_area_um2,5956.03
mre,core_area_um2,47701.1
mre,die_area_um2,49658.8
mre,excepted_endpoints,552
mre,exceptions,26
mre,hold_slack_ns,0.007279
mre,max_delays_ns,10.889
mre,period_ns,0.889
mre,power_mw,73.7996
mre,setup_slack_ns,0.061738
mre,synth_cells,23874
mre,timed_endpoints,43176
mre,wire_length_um,656897
mre_eco1,bench_copies_per_cycle,0.8
mre_eco1,bench_latency_cycles,12
mre_eco1,cell_area_um2,5956.21
mre_eco1,core_area_um2,47701.1
mre_eco1,die_area_um2,49658.8
mre_eco1,excepted_endpoints,552
mre_eco1,exceptions,26
mre_eco1,hold_slack_ns,0.007279
mre_eco1,max_delays_ns,10.889
mre_eco1,period_ns,0.889
mre_eco1,power_mw,73.8
mre_eco1,setup_slack_ns,0.065331
mre_eco1,synth_cells,23869
mre_eco1,timed_endpoints,43176
mre_eco1,wire_length_um,656945
