name,figure,value
mre,bench_copies_per_cycle,0.8
mre,bench_latency_cycles,12
mre,cell_area_um2,6038.86
mre,core_area_um2,47701.1
mre,die_area_um2,49658.8
mre,excepted_endpoints,552
mre,exceptions,26
mre,hold_slack_ns,0.010534
mre,max_delays_ns,11.689
mre,period_ns,0.889
mre,power_mw,74.102
mre,setup_slack_ns,0.136508
mre,synth_cells,24040
mre,timed_endpoints,43176
mre,wire_length_um,676275
mre_fast,bench_copies_per_cycle,0.8
mre_fast,bench_latency_cycles,12
mre_fast,cell_area_um2,6038.86
mre_fast,core_area_um2,47701.1
mre_fast,die_area_um2,49658.8
mre_fast,excepted_endpoints,552
mre_fast,exceptions,26
mre_fast,hold_slack_ns,0.010534
mre_fast,max_delays_ns,10.8
mre_fast,period_ns,0.8
mre_fast,power_mw,81.0852
mre_fast,setup_slack_ns,0.047508
mre_fast,synth_cells,24040
mre_fast,timed_endpoints,43176
mre_fast,wire_length_um,676275
