name,figure,value
harq,bench_cycles,57070
harq,bench_llr_rate_pct,99
harq,bench_readout_rate_pct,99
harq,cell_area_um2,2403.47
harq,core_area_um2,164265
harq,die_area_um2,165506
harq,excepted_endpoints,968
harq,exceptions,16
harq,hold_slack_ns,0.008504
harq,max_delays_ns,0.941
harq,period_ns,0.941
harq,power_mw,295.426
harq,setup_slack_ns,0.013511
harq,synth_cells,12970
harq,timed_endpoints,16392
harq,wire_length_um,147426
harq_lane,bench_cycles,57070
harq_lane,bench_llr_rate_pct,99
harq_lane,bench_readout_rate_pct,99
harq_lane,cell_area_um2,7627.69
harq_lane,core_area_um2,35345.4
harq_lane,die_area_um2,35940.3
harq_lane,excepted_endpoints,0
harq_lane,exceptions,2
harq_lane,hold_slack_ns,0.010292
harq_lane,period_ns,0.941
harq_lane,power_mw,72.8435
harq_lane,setup_slack_ns,0.011364
harq_lane,synth_cells,42343
harq_lane,timed_endpoints,40900
harq_lane,wire_length_um,453850
