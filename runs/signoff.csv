name,figure,value
dbf,bench_range_bin_cycles,512
dbf,cell_area_um2,374184
dbf,core_area_um2,1.10797e+07
dbf,die_area_um2,1.1371e+07
dbf,excepted_endpoints,798
dbf,exceptions,7
dbf,hold_slack_ns,0.052566
dbf,max_delays_ns,48.68
dbf,period_ns,8.68
dbf,power_mw,205.195
dbf,setup_slack_ns,0.531636
dbf,synth_cells,6926
dbf,timed_endpoints,18440
dbf,wire_length_um,2.02825e+06
dbf_lane,bench_range_bin_cycles,512
dbf_lane,cell_area_um2,754072
dbf_lane,core_area_um2,2.32011e+06
dbf_lane,die_area_um2,2.35198e+06
dbf_lane,excepted_endpoints,9594
dbf_lane,exceptions,5
dbf_lane,hold_slack_ns,0.042829
dbf_lane,max_delays_ns,48.68
dbf_lane,period_ns,8.68
dbf_lane,power_mw,45.8907
dbf_lane,setup_slack_ns,0.234594
dbf_lane,synth_cells,44785
dbf_lane,timed_endpoints,35006
dbf_lane,wire_length_um,2.41275e+06
