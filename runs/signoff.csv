name,figure,value
tsa,bench_cycles_per_record,8
tsa,bench_record_latency_cycles,42
tsa,cell_area_um2,6127.2
tsa,core_area_um2,20088.3
tsa,die_area_um2,21365.5
tsa,excepted_endpoints,1148
tsa,exceptions,12
tsa,hold_slack_ns,0.007876
tsa,max_delays_ns,7.499
tsa,period_ns,0.833
tsa,power_mw,83.5274
tsa,setup_slack_ns,0.061491
tsa,synth_cells,33948
tsa,timed_endpoints,29710
tsa,wire_length_um,205812
tsa1333,bench_cycles_per_record,8
tsa1333,bench_record_latency_cycles,42
tsa1333,cell_area_um2,6127.2
tsa1333,core_area_um2,20088.3
tsa1333,die_area_um2,21365.5
tsa1333,excepted_endpoints,1148
tsa1333,exceptions,12
tsa1333,hold_slack_ns,0.007876
tsa1333,max_delays_ns,7.25
tsa1333,period_ns,0.75
tsa1333,power_mw,92.2018
tsa1333,setup_slack_ns,0.015959
tsa1333,synth_cells,33948
tsa1333,timed_endpoints,29710
tsa1333,wire_length_um,205812
