name,figure,value
bugle_spmv,bench_cycles,5364
bugle_spmv,bench_lanes,3
bugle_spmv,bench_nnz_per_kcycle,2998
bugle_spmv,bench_xload_cycles,256
bugle_spmv,cell_area_um2,9035.77
bugle_spmv,core_area_um2,21767.8
bugle_spmv,die_area_um2,23096.6
bugle_spmv,excepted_endpoints,448
bugle_spmv,exceptions,8
bugle_spmv,hold_slack_ns,0.004697
bugle_spmv,max_delays_ns,1
bugle_spmv,nnz_per_lane_kcycle,999.333
bugle_spmv,period_ns,1
bugle_spmv,power_mw,59.628
bugle_spmv,setup_slack_ns,0.009374
bugle_spmv,synth_cells,60701
bugle_spmv,timed_endpoints,41048
bugle_spmv,wire_length_um,293087
