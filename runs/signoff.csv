name,figure,value
tsa,bench_cycles_per_record,8
tsa,bench_record_latency_cycles,42
tsa,cell_area_um2,5725.55
tsa,core_area_um2,20088.3
tsa,die_area_um2,21365.5
tsa,excepted_endpoints,1152
tsa,exceptions,12
tsa,hold_slack_ns,0.009664
tsa,max_delays_ns,7.499
tsa,period_ns,0.833
tsa,power_mw,82.609
tsa,setup_slack_ns,0.025262
tsa,synth_cells,31666
tsa,timed_endpoints,27918
tsa,wire_length_um,201447
tsa-eco2,bench_cycles_per_record,8
tsa-eco2,bench_record_latency_cycles,42
tsa-eco2,cell_area_um2,5725.55
tsa-eco2,core_area_um2,20088.3
tsa-eco2,die_area_um2,21365.5
tsa-eco2,excepted_endpoints,1152
tsa-eco2,exceptions,12
tsa-eco2,hold_slack_ns,0.009736
tsa-eco2,max_delays_ns,7.499
tsa-eco2,period_ns,0.833
tsa-eco2,power_mw,82.6101
tsa-eco2,setup_slack_ns,0.025261
tsa-eco2,synth_cells,31779
tsa-eco2,timed_endpoints,27920
tsa-eco2,wire_length_um,201747
