name,figure,value
bfa_lane,bench_frame_cycles,165661
bfa_lane,bench_max_latency,22
bfa_lane,cell_area_um2,2041.91
bfa_lane,core_area_um2,2944.58
bfa_lane,die_area_um2,3183.69
bfa_lane,excepted_endpoints,0
bfa_lane,exceptions,1
bfa_lane,hold_slack_ns,0.014104
bfa_lane,period_ns,0.709
bfa_lane,power_mw,11.3399
bfa_lane,setup_slack_ns,0.027747
bfa_lane,synth_cells,11271
bfa_lane,timed_endpoints,7794
bfa_lane,wire_length_um,64925.4
