name,figure,value
fec_lane,bench_latency_cycles,478
fec_lane,cell_area_um2,796679
fec_lane,core_area_um2,1.37532e+06
fec_lane,die_area_um2,1.3964e+06
fec_lane,excepted_endpoints,8420
fec_lane,exceptions,6
fec_lane,hold_slack_ns,0.081018
fec_lane,max_delays_ns,9.76562
fec_lane,period_ns,9.76562
fec_lane,power_mw,21.6519
fec_lane,setup_slack_ns,0.389064
fec_lane,synth_cells,88935
fec_lane,timed_endpoints,25228
fec_lane,wire_length_um,2.38628e+06
fec_top,bench_bytes_per_cycle,2
fec_top,bench_bytes_per_cycle_depth1,1
fec_top,bench_bytes_per_cycle_depth1_trials,1
fec_top,bench_bytes_per_cycle_depth5,1.998
fec_top,bench_bytes_per_cycle_depth5_trials,1.73
fec_top,bench_bytes_per_cycle_shortlong,1.491
fec_top,bench_bytes_per_cycle_shortlong_trials,1.295
fec_top,cell_area_um2,468895
fec_top,core_area_um2,8.24677e+06
fec_top,die_area_um2,8.56512e+06
fec_top,excepted_endpoints,4884
fec_top,exceptions,16
fec_top,hold_slack_ns,0.06351
fec_top,max_delays_ns,9.76562
fec_top,period_ns,9.76562
fec_top,power_mw,116.405
fec_top,setup_slack_ns,0.613444
fec_top,synth_cells,15766
fec_top,timed_endpoints,18404
fec_top,wire_length_um,2.05898e+06
