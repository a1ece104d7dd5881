name,figure,value
dre,bench_hit_rate_pct,100
dre,bench_latency_cycles,7
dre,bench_peak_end_ns,11065.7
dre,bench_peak_start_ns,1757.55
dre,cell_area_um2,9291.22
dre,core_area_um2,44900.7
dre,die_area_um2,48878.1
dre,excepted_endpoints,2348
dre,exceptions,17
dre,hold_slack_ns,0.001099
dre,max_delays_ns,12.727
dre,period_ns,0.909
dre,power_mw,61.5171
dre,setup_slack_ns,0.00456
dre,synth_cells,52999
dre,timed_endpoints,63344
dre,wire_length_um,802271
