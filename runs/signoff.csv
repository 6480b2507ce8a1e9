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
