name,figure,value
cfr,bench_latency_cycles,69
cfr,bench_throughput_pct,100
cfr,cell_area_um2,380080
cfr,core_area_um2,5.77649e+06
cfr,die_area_um2,5.82652e+06
cfr,excepted_endpoints,278
cfr,exceptions,15
cfr,hold_slack_ns,0.080223
cfr,max_delays_ns,13.333
cfr,period_ns,13.333
cfr,power_mw,92.8206
cfr,setup_slack_ns,1.70266
cfr,synth_cells,28856
cfr,timed_endpoints,41136
cfr,wire_length_um,1.92599e+06
