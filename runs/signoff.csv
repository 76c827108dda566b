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
cfr_90,bench_latency_cycles,69
cfr_90,bench_throughput_pct,100
cfr_90,cell_area_um2,393130
cfr_90,core_area_um2,5.77649e+06
cfr_90,die_area_um2,5.82652e+06
cfr_90,excepted_endpoints,280
cfr_90,exceptions,15
cfr_90,hold_slack_ns,0.080067
cfr_90,max_delays_ns,11.111
cfr_90,period_ns,11.111
cfr_90,power_mw,102.022
cfr_90,setup_slack_ns,0.977549
cfr_90,synth_cells,30578
cfr_90,timed_endpoints,41649
cfr_90,wire_length_um,1.95613e+06
cfr_compact,bench_latency_cycles,69
cfr_compact,bench_throughput_pct,100
cfr_compact,cell_area_um2,382038
cfr_compact,core_area_um2,4.55484e+06
cfr_compact,die_area_um2,4.59816e+06
cfr_compact,excepted_endpoints,280
cfr_compact,exceptions,15
cfr_compact,hold_slack_ns,0.098522
cfr_compact,max_delays_ns,13.333
cfr_compact,period_ns,13.333
cfr_compact,power_mw,92.4107
cfr_compact,setup_slack_ns,1.21952
cfr_compact,synth_cells,28912
cfr_compact,timed_endpoints,41649
cfr_compact,wire_length_um,1.90108e+06
cfr_eco1,bench_latency_cycles,69
cfr_eco1,bench_throughput_pct,100
cfr_eco1,cell_area_um2,381900
cfr_eco1,core_area_um2,5.77649e+06
cfr_eco1,die_area_um2,5.82652e+06
cfr_eco1,excepted_endpoints,278
cfr_eco1,exceptions,15
cfr_eco1,hold_slack_ns,0.079911
cfr_eco1,max_delays_ns,13.333
cfr_eco1,period_ns,13.333
cfr_eco1,power_mw,92.6744
cfr_eco1,setup_slack_ns,1.7018
cfr_eco1,synth_cells,28887
cfr_eco1,timed_endpoints,41236
cfr_eco1,wire_length_um,1.95573e+06
cfr_eco2,bench_latency_cycles,69
cfr_eco2,bench_throughput_pct,100
cfr_eco2,cell_area_um2,384387
cfr_eco2,core_area_um2,5.77649e+06
cfr_eco2,die_area_um2,5.82652e+06
cfr_eco2,excepted_endpoints,280
cfr_eco2,exceptions,15
cfr_eco2,hold_slack_ns,0.079489
cfr_eco2,max_delays_ns,13.333
cfr_eco2,period_ns,13.333
cfr_eco2,power_mw,92.9651
cfr_eco2,setup_slack_ns,1.67963
cfr_eco2,synth_cells,28808
cfr_eco2,timed_endpoints,41649
cfr_eco2,wire_length_um,1.99448e+06
cfr_r14,bench_latency_cycles,69
cfr_r14,bench_throughput_pct,100
cfr_r14,cell_area_um2,382233
cfr_r14,core_area_um2,5.77649e+06
cfr_r14,die_area_um2,5.82652e+06
cfr_r14,excepted_endpoints,280
cfr_r14,exceptions,15
cfr_r14,hold_slack_ns,0.084636
cfr_r14,max_delays_ns,13.333
cfr_r14,period_ns,13.333
cfr_r14,power_mw,92.4472
cfr_r14,setup_slack_ns,1.53055
cfr_r14,synth_cells,29061
cfr_r14,timed_endpoints,41649
cfr_r14,wire_length_um,1.94061e+06
cfr_r14_90,bench_latency_cycles,69
cfr_r14_90,bench_throughput_pct,100
cfr_r14_90,cell_area_um2,395352
cfr_r14_90,core_area_um2,5.77649e+06
cfr_r14_90,die_area_um2,5.82652e+06
cfr_r14_90,excepted_endpoints,280
cfr_r14_90,exceptions,15
cfr_r14_90,hold_slack_ns,0.088058
cfr_r14_90,max_delays_ns,11.111
cfr_r14_90,period_ns,11.111
cfr_r14_90,power_mw,102.524
cfr_r14_90,setup_slack_ns,0.557733
cfr_r14_90,synth_cells,30416
cfr_r14_90,timed_endpoints,41649
cfr_r14_90,wire_length_um,1.99527e+06
cfr_r14_metal,bench_latency_cycles,69
cfr_r14_metal,bench_throughput_pct,100
cfr_r14_metal,cell_area_um2,382233
cfr_r14_metal,core_area_um2,5.77649e+06
cfr_r14_metal,die_area_um2,5.82652e+06
cfr_r14_metal,excepted_endpoints,280
cfr_r14_metal,exceptions,15
cfr_r14_metal,hold_slack_ns,0.084636
cfr_r14_metal,max_delays_ns,13.333
cfr_r14_metal,period_ns,13.333
cfr_r14_metal,power_mw,92.4473
cfr_r14_metal,setup_slack_ns,1.53055
cfr_r14_metal,synth_cells,29095
cfr_r14_metal,timed_endpoints,41649
cfr_r14_metal,wire_length_um,1.94061e+06
cfr_r16,bench_latency_cycles,69
cfr_r16,bench_throughput_pct,100
cfr_r16,cell_area_um2,398666
cfr_r16,core_area_um2,5.77649e+06
cfr_r16,die_area_um2,5.82652e+06
cfr_r16,excepted_endpoints,280
cfr_r16,exceptions,15
cfr_r16,hold_slack_ns,0.076456
cfr_r16,max_delays_ns,13.333
cfr_r16,period_ns,13.333
cfr_r16,power_mw,93.022
cfr_r16,setup_slack_ns,1.81229
cfr_r16,synth_cells,29069
cfr_r16,timed_endpoints,41649
cfr_r16,wire_length_um,1.95349e+06
cfr_r16_90,bench_latency_cycles,69
cfr_r16_90,bench_throughput_pct,100
cfr_r16_90,cell_area_um2,399905
cfr_r16_90,core_area_um2,5.77649e+06
cfr_r16_90,die_area_um2,5.82652e+06
cfr_r16_90,excepted_endpoints,280
cfr_r16_90,exceptions,15
cfr_r16_90,hold_slack_ns,0.092539
cfr_r16_90,max_delays_ns,11.111
cfr_r16_90,period_ns,11.111
cfr_r16_90,power_mw,103.315
cfr_r16_90,setup_slack_ns,0.826771
cfr_r16_90,synth_cells,30581
cfr_r16_90,timed_endpoints,41649
cfr_r16_90,wire_length_um,1.99322e+06
cfr_r16_metal,bench_latency_cycles,69
cfr_r16_metal,bench_throughput_pct,100
cfr_r16_metal,cell_area_um2,398666
cfr_r16_metal,core_area_um2,5.77649e+06
cfr_r16_metal,die_area_um2,5.82652e+06
cfr_r16_metal,excepted_endpoints,280
cfr_r16_metal,exceptions,15
cfr_r16_metal,hold_slack_ns,0.076469
cfr_r16_metal,max_delays_ns,13.333
cfr_r16_metal,period_ns,13.333
cfr_r16_metal,power_mw,93.022
cfr_r16_metal,setup_slack_ns,1.81229
cfr_r16_metal,synth_cells,28977
cfr_r16_metal,timed_endpoints,41649
cfr_r16_metal,wire_length_um,1.95383e+06
