name,figure,value
tsa,bench_cycles_per_record,8
tsa,bench_record_latency_cycles,42
tsa,cell_area_um2,5709.51
tsa,core_area_um2,20088.3
tsa,die_area_um2,21365.5
tsa,excepted_endpoints,1148
tsa,exceptions,12
tsa,hold_slack_ns,0.009699
tsa,max_delays_ns,7.499
tsa,period_ns,0.833
tsa,power_mw,82.58
tsa,setup_slack_ns,0.021838
tsa,synth_cells,31612
tsa,timed_endpoints,27914
tsa,wire_length_um,200753
