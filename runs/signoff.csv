name,figure,value
mre,bench_copies_per_cycle,0.8
mre,bench_latency_cycles,12
mre,cell_area_um2,6084.72
mre,core_area_um2,47701.1
mre,die_area_um2,49658.8
mre,excepted_endpoints,552
mre,exceptions,26
mre,hold_slack_ns,0.009766
mre,max_delays_ns,11.689
mre,period_ns,0.889
mre,power_mw,74.6863
mre,setup_slack_ns,0.122687
mre,synth_cells,24101
mre,timed_endpoints,43192
mre,wire_length_um,657650
mre_eco2,bench_copies_per_cycle,0.8
mre_eco2,bench_latency_cycles,12
mre_eco2,cell_area_um2,6231.45
mre_eco2,core_area_um2,47701.1
mre_eco2,die_area_um2,49658.8
mre_eco2,excepted_endpoints,552
mre_eco2,exceptions,26
mre_eco2,hold_slack_ns,0.01041
mre_eco2,max_delays_ns,11.689
mre_eco2,period_ns,0.889
mre_eco2,power_mw,74.7504
mre_eco2,setup_slack_ns,0.147243
mre_eco2,synth_cells,23991
mre_eco2,timed_endpoints,43176
mre_eco2,wire_length_um,679431
mre_eco3,bench_copies_per_cycle,0.8
mre_eco3,bench_latency_cycles,12
mre_eco3,cell_area_um2,6231.45
mre_eco3,core_area_um2,47701.1
mre_eco3,die_area_um2,49658.8
mre_eco3,excepted_endpoints,552
mre_eco3,exceptions,26
mre_eco3,hold_slack_ns,0.01041
mre_eco3,max_delays_ns,11.689
mre_eco3,period_ns,0.889
mre_eco3,power_mw,74.75
mre_eco3,setup_slack_ns,0.147244
mre_eco3,synth_cells,23991
mre_eco3,timed_endpoints,43176
mre_eco3,wire_length_um,679439
mre_fast,bench_copies_per_cycle,0.8
mre_fast,bench_latency_cycles,12
mre_fast,cell_area_um2,6084.72
mre_fast,core_area_um2,47701.1
mre_fast,die_area_um2,49658.8
mre_fast,excepted_endpoints,552
mre_fast,exceptions,26
mre_fast,hold_slack_ns,0.009766
mre_fast,max_delays_ns,10.8
mre_fast,period_ns,0.8
mre_fast,power_mw,81.7316
mre_fast,setup_slack_ns,0.033687
mre_fast,synth_cells,24101
mre_fast,timed_endpoints,43192
mre_fast,wire_length_um,657650
mre_fast_eco2,bench_copies_per_cycle,0.8
mre_fast_eco2,bench_latency_cycles,12
mre_fast_eco2,cell_area_um2,6231.45
mre_fast_eco2,core_area_um2,47701.1
mre_fast_eco2,die_area_um2,49658.8
mre_fast_eco2,excepted_endpoints,552
mre_fast_eco2,exceptions,26
mre_fast_eco2,hold_slack_ns,0.01041
mre_fast_eco2,max_delays_ns,10.8
mre_fast_eco2,period_ns,0.8
mre_fast_eco2,power_mw,81.7888
mre_fast_eco2,setup_slack_ns,0.058243
mre_fast_eco2,synth_cells,23991
mre_fast_eco2,timed_endpoints,43176
mre_fast_eco2,wire_length_um,679431
mre_fast_eco3,bench_copies_per_cycle,0.8
mre_fast_eco3,bench_latency_cycles,12
mre_fast_eco3,cell_area_um2,6231.45
mre_fast_eco3,core_area_um2,47701.1
mre_fast_eco3,die_area_um2,49658.8
mre_fast_eco3,excepted_endpoints,552
mre_fast_eco3,exceptions,26
mre_fast_eco3,hold_slack_ns,0.01041
mre_fast_eco3,max_delays_ns,10.8
mre_fast_eco3,period_ns,0.8
mre_fast_eco3,power_mw,81.7884
mre_fast_eco3,setup_slack_ns,0.058244
mre_fast_eco3,synth_cells,23991
mre_fast_eco3,timed_endpoints,43176
mre_fast_eco3,wire_length_um,679439
