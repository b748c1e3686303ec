name,figure,value
tsa,bench_cycles_per_record,8
tsa,bench_record_latency_cycles,42
tsa,cell_area_um2,5677.38
tsa,core_area_um2,18943.4
tsa,die_area_um2,20184.2
tsa,excepted_endpoints,1148
tsa,exceptions,12
tsa,hold_slack_ns,0.011718
tsa,max_delays_ns,7.499
tsa,period_ns,0.833
tsa,power_mw,80.9957
tsa,setup_slack_ns,0.019469
tsa,synth_cells,31530
tsa,timed_endpoints,27848
tsa,wire_length_um,197110
