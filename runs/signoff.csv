name,figure,value
satl_a0,bench_cut_through_cycles,8
satl_a0,bench_iu_interval_cycles,2
satl_a0,bench_sata_min_mbps,600
satl_a0,cell_area_um2,1.67481e+06
satl_a0,core_area_um2,4.56418e+06
satl_a0,die_area_um2,4.66648e+06
satl_a0,excepted_endpoints,356
satl_a0,exceptions,12
satl_a0,hold_slack_ns,0.050299
satl_a0,max_delays_ns,7.142
satl_a0,period_ns,7.142
satl_a0,power_mw,117.7
satl_a0,setup_slack_ns,0.087177
satl_a0,synth_cells,143736
satl_a0,timed_endpoints,67793
satl_a0,wire_length_um,8.28149e+06
satl_b0,bench_cut_through_cycles,8
satl_b0,bench_iu_interval_cycles,2
satl_b0,bench_sata_min_mbps,600
satl_b0,cell_area_um2,1.66626e+06
satl_b0,core_area_um2,3.98562e+06
satl_b0,die_area_um2,4.08317e+06
satl_b0,excepted_endpoints,356
satl_b0,exceptions,12
satl_b0,hold_slack_ns,0.050794
satl_b0,max_delays_ns,7.142
satl_b0,period_ns,7.142
satl_b0,power_mw,117.279
satl_b0,setup_slack_ns,0.176312
satl_b0,synth_cells,143736
satl_b0,timed_endpoints,67793
satl_b0,wire_length_um,7.72501e+06
