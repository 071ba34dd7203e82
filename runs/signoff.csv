name,figure,value
vd_slice,bench_cycles,16053
vd_slice,bench_latency_cycles,202
vd_slice,bench_mbps,150.004
vd_slice,cell_area_um2,280071
vd_slice,core_area_um2,1.65531e+06
vd_slice,die_area_um2,1.71378e+06
vd_slice,excepted_endpoints,8
vd_slice,exceptions,5
vd_slice,hold_slack_ns,0.098644
vd_slice,max_delays_ns,13.333
vd_slice,period_ns,13.333
vd_slice,power_mw,67.7713
vd_slice,setup_slack_ns,1.1828
vd_slice,synth_cells,22254
vd_slice,timed_endpoints,12657
vd_slice,wire_length_um,1.07539e+06
