name,figure,value
fec_lane,bench_latency_cycles,478
fec_lane,cell_area_um2,778338
fec_lane,core_area_um2,1.37532e+06
fec_lane,die_area_um2,1.3964e+06
fec_lane,excepted_endpoints,8370
fec_lane,exceptions,6
fec_lane,hold_slack_ns,0.090884
fec_lane,max_delays_ns,9.76562
fec_lane,period_ns,9.76562
fec_lane,power_mw,18.9943
fec_lane,setup_slack_ns,0.399407
fec_lane,synth_cells,88935
fec_lane,timed_endpoints,25203
fec_lane,wire_length_um,2.35259e+06
fec_top,bench_bytes_per_cycle,2
fec_top,bench_bytes_per_cycle_depth1,1
fec_top,bench_bytes_per_cycle_depth1_trials,1
fec_top,bench_bytes_per_cycle_depth5,1.998
fec_top,bench_bytes_per_cycle_depth5_trials,1.73
fec_top,bench_bytes_per_cycle_shortlong,1.491
fec_top,bench_bytes_per_cycle_shortlong_trials,1.295
fec_top,cell_area_um2,448574
fec_top,core_area_um2,8.24677e+06
fec_top,die_area_um2,8.56512e+06
fec_top,excepted_endpoints,4784
fec_top,exceptions,16
fec_top,hold_slack_ns,0.127934
fec_top,max_delays_ns,9.76562
fec_top,period_ns,9.76562
fec_top,power_mw,102.885
fec_top,setup_slack_ns,0.51275
fec_top,synth_cells,15714
fec_top,timed_endpoints,18269
fec_top,wire_length_um,1.97428e+06
fec_top_eco1,bench_bytes_per_cycle,2
fec_top_eco1,bench_bytes_per_cycle_depth1,1
fec_top_eco1,bench_bytes_per_cycle_depth1_trials,1
fec_top_eco1,bench_bytes_per_cycle_depth5,1.998
fec_top_eco1,bench_bytes_per_cycle_depth5_trials,1.73
fec_top_eco1,bench_bytes_per_cycle_shortlong,1.491
fec_top_eco1,bench_bytes_per_cycle_shortlong_trials,1.295
fec_top_eco1,cell_area_um2,451190
fec_top_eco1,core_area_um2,8.24677e+06
fec_top_eco1,die_area_um2,8.56512e+06
fec_top_eco1,excepted_endpoints,4818
fec_top_eco1,exceptions,16
fec_top_eco1,hold_slack_ns,0.126447
fec_top_eco1,max_delays_ns,9.76562
fec_top_eco1,period_ns,9.76562
fec_top_eco1,power_mw,103.017
fec_top_eco1,setup_slack_ns,0.515
fec_top_eco1,synth_cells,15766
fec_top_eco1,timed_endpoints,18371
fec_top_eco1,wire_length_um,2.0221e+06
