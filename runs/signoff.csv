name,figure,value
dbf,bench_range_bin_cycles,512
dbf,cell_area_um2,373563
dbf,core_area_um2,1.10797e+07
dbf,die_area_um2,1.1371e+07
dbf,excepted_endpoints,786
dbf,exceptions,8
dbf,hold_slack_ns,0.053797
dbf,max_delays_ns,48.68
dbf,period_ns,8.68
dbf,power_mw,218.595
dbf,setup_slack_ns,0.356093
dbf,synth_cells,6934
dbf,timed_endpoints,15198
dbf,wire_length_um,1.98837e+06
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
