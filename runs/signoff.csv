name,figure,value
harq_lane,bench_cycles,57070
harq_lane,bench_llr_rate_pct,99
harq_lane,bench_readout_rate_pct,99
harq_lane,cell_area_um2,7988.06
harq_lane,core_area_um2,34251.4
harq_lane,die_area_um2,34839.8
harq_lane,excepted_endpoints,0
harq_lane,exceptions,2
harq_lane,hold_slack_ns,0.002181
harq_lane,period_ns,0.941
harq_lane,power_mw,72.7366
harq_lane,setup_slack_ns,-0.068478
harq_lane,synth_cells,42081
harq_lane,timed_endpoints,40844
harq_lane,wire_length_um,431202
