name,figure,value
bugle_spmv,bench_cycles,5364
bugle_spmv,bench_lanes,3
bugle_spmv,bench_nnz_per_kcycle,2998
bugle_spmv,bench_xload_cycles,256
bugle_spmv,cell_area_um2,9307.77
bugle_spmv,core_area_um2,21767.8
bugle_spmv,die_area_um2,23096.6
bugle_spmv,excepted_endpoints,448
bugle_spmv,exceptions,8
bugle_spmv,hold_slack_ns,0.009299
bugle_spmv,max_delays_ns,1
bugle_spmv,nnz_per_lane_kcycle,999.333
bugle_spmv,period_ns,1
bugle_spmv,power_mw,59.8226
bugle_spmv,setup_slack_ns,0.032459
bugle_spmv,synth_cells,60265
bugle_spmv,timed_endpoints,41052
bugle_spmv,wire_length_um,300182
bugle_spmv4,bench_cycles,4583
bugle_spmv4,bench_lanes,4
bugle_spmv4,bench_nnz_per_kcycle,4000
bugle_spmv4,bench_xload_cycles,256
bugle_spmv4,cell_area_um2,10499.4
bugle_spmv4,core_area_um2,25985.5
bugle_spmv4,die_area_um2,27435.6
bugle_spmv4,excepted_endpoints,448
bugle_spmv4,exceptions,8
bugle_spmv4,hold_slack_ns,0.010483
bugle_spmv4,max_delays_ns,1
bugle_spmv4,nnz_per_lane_kcycle,1000
bugle_spmv4,period_ns,1
bugle_spmv4,power_mw,72.0618
bugle_spmv4,setup_slack_ns,0.025198
bugle_spmv4,synth_cells,69945
bugle_spmv4,timed_endpoints,44548
bugle_spmv4,wire_length_um,364348
