name,figure,value
fec_lane,bench_latency_cycles,478
fec_lane,cell_area_um2,770196
fec_lane,core_area_um2,1.37532e+06
fec_lane,die_area_um2,1.3964e+06
fec_lane,excepted_endpoints,8298
fec_lane,exceptions,6
fec_lane,hold_slack_ns,0.047619
fec_lane,max_delays_ns,9.76562
fec_lane,period_ns,9.76562
fec_lane,power_mw,20.3499
fec_lane,setup_slack_ns,0.353205
fec_lane,synth_cells,88423
fec_lane,timed_endpoints,25202
fec_lane,wire_length_um,2.36868e+06
