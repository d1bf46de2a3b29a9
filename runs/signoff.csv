name,figure,value
bfa_lane,bench_frame_cycles,165661
bfa_lane,bench_max_latency,22
bfa_lane,cell_area_um2,2062.9
bfa_lane,core_area_um2,2944.58
bfa_lane,die_area_um2,3183.69
bfa_lane,excepted_endpoints,0
bfa_lane,exceptions,1
bfa_lane,hold_slack_ns,0.017857
bfa_lane,period_ns,0.709
bfa_lane,power_mw,11.1324
bfa_lane,setup_slack_ns,0.029685
bfa_lane,synth_cells,11271
bfa_lane,timed_endpoints,7794
bfa_lane,wire_length_um,67209.9
bfa_lane_1500,bench_frame_cycles,165661
bfa_lane_1500,bench_max_latency,22
bfa_lane_1500,cell_area_um2,2107.06
bfa_lane_1500,core_area_um2,3004.06
bfa_lane_1500,die_area_um2,3245.51
bfa_lane_1500,excepted_endpoints,0
bfa_lane_1500,exceptions,1
bfa_lane_1500,hold_slack_ns,0.006036
bfa_lane_1500,period_ns,0.666
bfa_lane_1500,power_mw,12.3512
bfa_lane_1500,setup_slack_ns,0.02513
bfa_lane_1500,synth_cells,11902
bfa_lane_1500,timed_endpoints,7794
bfa_lane_1500,wire_length_um,68437.6
soracte_bfa,bench_frame_cycles,165661
soracte_bfa,bench_max_latency,22
soracte_bfa,cell_area_um2,12121.1
soracte_bfa,core_area_um2,41467.3
soracte_bfa,die_area_um2,55532.3
soracte_bfa,excepted_endpoints,0
soracte_bfa,exceptions,1
soracte_bfa,hold_slack_ns,0.010325
soracte_bfa,period_ns,0.709
soracte_bfa,power_mw,164.896
soracte_bfa,setup_slack_ns,0.016111
soracte_bfa,synth_cells,51678
soracte_bfa,timed_endpoints,77446
soracte_bfa,wire_length_um,710791
soracte_bfa_1500,bench_frame_cycles,165661
soracte_bfa_1500,bench_max_latency,22
soracte_bfa_1500,cell_area_um2,12189.3
soracte_bfa_1500,core_area_um2,41467.3
soracte_bfa_1500,die_area_um2,55532.3
soracte_bfa_1500,excepted_endpoints,0
soracte_bfa_1500,exceptions,1
soracte_bfa_1500,hold_slack_ns,0.005482
soracte_bfa_1500,period_ns,0.666
soracte_bfa_1500,power_mw,174.606
soracte_bfa_1500,setup_slack_ns,0.024278
soracte_bfa_1500,synth_cells,53221
soracte_bfa_1500,timed_endpoints,77446
soracte_bfa_1500,wire_length_um,718092
soracte_bfa_1500_lp,bench_frame_cycles,165661
soracte_bfa_1500_lp,bench_max_latency,22
soracte_bfa_1500_lp,cell_area_um2,12100.9
soracte_bfa_1500_lp,core_area_um2,41467.3
soracte_bfa_1500_lp,die_area_um2,55532.3
soracte_bfa_1500_lp,excepted_endpoints,0
soracte_bfa_1500_lp,exceptions,1
soracte_bfa_1500_lp,hold_slack_ns,0.006231
soracte_bfa_1500_lp,period_ns,0.666
soracte_bfa_1500_lp,power_mw,142.148
soracte_bfa_1500_lp,setup_slack_ns,0.010031
soracte_bfa_1500_lp,synth_cells,52562
soracte_bfa_1500_lp,timed_endpoints,77486
soracte_bfa_1500_lp,wire_length_um,706556
soracte_bfa_eco1,bench_frame_cycles,165661
soracte_bfa_eco1,bench_max_latency,22
soracte_bfa_eco1,cell_area_um2,12229.3
soracte_bfa_eco1,core_area_um2,41467.3
soracte_bfa_eco1,die_area_um2,55532.3
soracte_bfa_eco1,excepted_endpoints,0
soracte_bfa_eco1,exceptions,1
soracte_bfa_eco1,hold_slack_ns,0.011152
soracte_bfa_eco1,period_ns,0.709
soracte_bfa_eco1,power_mw,165.713
soracte_bfa_eco1,setup_slack_ns,0.02718
soracte_bfa_eco1,synth_cells,51662
soracte_bfa_eco1,timed_endpoints,77446
soracte_bfa_eco1,wire_length_um,721711
soracte_bfa_lp,bench_frame_cycles,165661
soracte_bfa_lp,bench_max_latency,22
soracte_bfa_lp,cell_area_um2,12081.9
soracte_bfa_lp,core_area_um2,41467.3
soracte_bfa_lp,die_area_um2,55532.3
soracte_bfa_lp,excepted_endpoints,0
soracte_bfa_lp,exceptions,1
soracte_bfa_lp,hold_slack_ns,0.003973
soracte_bfa_lp,period_ns,0.709
soracte_bfa_lp,power_mw,134.332
soracte_bfa_lp,setup_slack_ns,0.017348
soracte_bfa_lp,synth_cells,52027
soracte_bfa_lp,timed_endpoints,77486
soracte_bfa_lp,wire_length_um,704638
