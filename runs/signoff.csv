name,figure,value
harq,bench_cycles,57070
harq,bench_llr_rate_pct,99
harq,bench_readout_rate_pct,99
harq,cell_area_um2,2394.95
harq,core_area_um2,164265
harq,die_area_um2,165506
harq,excepted_endpoints,988
harq,exceptions,16
harq,hold_slack_ns,0.011258
harq,max_delays_ns,0.941
harq,period_ns,0.941
harq,power_mw,306.922
harq,setup_slack_ns,0.01851
harq,synth_cells,12970
harq,timed_endpoints,16646
harq,wire_length_um,145929
harq_eco,bench_cycles,60381
harq_eco,bench_llr_rate_pct,99
harq_eco,bench_readout_rate_pct,99
harq_eco,cell_area_um2,2394.95
harq_eco,core_area_um2,164265
harq_eco,die_area_um2,165506
harq_eco,excepted_endpoints,988
harq_eco,exceptions,16
harq_eco,hold_slack_ns,0.011258
harq_eco,max_delays_ns,0.941
harq_eco,period_ns,0.941
harq_eco,power_mw,303.529
harq_eco,setup_slack_ns,0.01851
harq_eco,synth_cells,12970
harq_eco,timed_endpoints,16646
harq_eco,wire_length_um,145929
harq_lane,bench_cycles,57070
harq_lane,bench_llr_rate_pct,99
harq_lane,bench_readout_rate_pct,99
harq_lane,cell_area_um2,7478.52
harq_lane,core_area_um2,35345.4
harq_lane,die_area_um2,35940.3
harq_lane,excepted_endpoints,0
harq_lane,exceptions,2
harq_lane,hold_slack_ns,0.010517
harq_lane,period_ns,0.941
harq_lane,power_mw,75.6121
harq_lane,setup_slack_ns,0.012305
harq_lane,synth_cells,42343
harq_lane,timed_endpoints,42478
harq_lane,wire_length_um,430771
harq_lane_eco,bench_cycles,60381
harq_lane_eco,bench_llr_rate_pct,99
harq_lane_eco,bench_readout_rate_pct,99
harq_lane_eco,cell_area_um2,7499.11
harq_lane_eco,core_area_um2,35345.4
harq_lane_eco,die_area_um2,35940.3
harq_lane_eco,excepted_endpoints,0
harq_lane_eco,exceptions,2
harq_lane_eco,hold_slack_ns,0.010527
harq_lane_eco,period_ns,0.941
harq_lane_eco,power_mw,74.7656
harq_lane_eco,setup_slack_ns,0.010008
harq_lane_eco,synth_cells,42511
harq_lane_eco,timed_endpoints,42478
harq_lane_eco,wire_length_um,440389
