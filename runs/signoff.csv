name,figure,value
dre,bench_hit_rate_pct,100
dre,bench_latency_cycles,7
dre,bench_peak_end_ns,11065.7
dre,bench_peak_start_ns,1757.55
dre,cell_area_um2,9309.07
dre,core_area_um2,44900.7
dre,die_area_um2,48878.1
dre,excepted_endpoints,2424
dre,exceptions,19
dre,hold_slack_ns,0.001073
dre,max_delays_ns,12.727
dre,period_ns,0.909
dre,power_mw,61.5591
dre,setup_slack_ns,0.004826
dre,synth_cells,52651
dre,timed_endpoints,63424
dre,wire_length_um,805238
dre_eco,bench_hit_rate_pct,100
dre_eco,bench_latency_cycles,7
dre_eco,bench_peak_end_ns,11065.7
dre_eco,bench_peak_start_ns,1757.55
dre_eco,cell_area_um2,9294.74
dre_eco,core_area_um2,44900.7
dre_eco,die_area_um2,48878.1
dre_eco,excepted_endpoints,2348
dre_eco,exceptions,17
dre_eco,hold_slack_ns,0.001744
dre_eco,max_delays_ns,12.727
dre_eco,period_ns,0.909
dre_eco,power_mw,61.5288
dre_eco,setup_slack_ns,0.004208
dre_eco,synth_cells,52940
dre_eco,timed_endpoints,63344
dre_eco,wire_length_um,802662
