name,figure,value
mlsd_distributor,bench_idle_end_ns,2589.3
mlsd_distributor,bench_idle_start_ns,389.3
mlsd_distributor,bench_latency_cycles,195
mlsd_distributor,bench_load_end_ns,4828.8
mlsd_distributor,bench_load_start_ns,3105
mlsd_distributor,bench_symbols_per_cycle,8
mlsd_distributor,cell_area_um2,1697.83
mlsd_distributor,core_area_um2,5112.07
mlsd_distributor,die_area_um2,5476.68
mlsd_distributor,excepted_endpoints,8
mlsd_distributor,exceptions,4
mlsd_distributor,hold_slack_ns,0.010573
mlsd_distributor,period_ns,1
mlsd_distributor,power_mw,17.2208
mlsd_distributor,setup_slack_ns,0.016872
mlsd_distributor,synth_cells,11371
mlsd_distributor,timed_endpoints,7322
mlsd_distributor,wire_length_um,65326.7
mlsd_engine_partition,bench_idle_end_ns,2589.3
mlsd_engine_partition,bench_idle_start_ns,389.3
mlsd_engine_partition,bench_latency_cycles,195
mlsd_engine_partition,bench_load_end_ns,4828.8
mlsd_engine_partition,bench_load_start_ns,3105
mlsd_engine_partition,bench_symbols_per_cycle,8
mlsd_engine_partition,cell_area_um2,7369.07
mlsd_engine_partition,core_area_um2,12979.3
mlsd_engine_partition,die_area_um2,13526.9
mlsd_engine_partition,excepted_endpoints,16
mlsd_engine_partition,exceptions,4
mlsd_engine_partition,hold_slack_ns,0.00204
mlsd_engine_partition,period_ns,1
mlsd_engine_partition,power_mw,20.8396
mlsd_engine_partition,setup_slack_ns,0.015125
mlsd_engine_partition,synth_cells,51804
mlsd_engine_partition,timed_endpoints,25344
mlsd_engine_partition,wire_length_um,272053
mlsd_top,bench_idle_end_ns,2589.3
mlsd_top,bench_idle_start_ns,389.3
mlsd_top,bench_latency_cycles,195
mlsd_top,bench_load_end_ns,4828.8
mlsd_top,bench_load_start_ns,3105
mlsd_top,bench_symbols_per_cycle,8
mlsd_top,cell_area_um2,1790.86
mlsd_top,core_area_um2,86713.8
mlsd_top,die_area_um2,88132.8
mlsd_top,excepted_endpoints,692
mlsd_top,exceptions,16
mlsd_top,hold_slack_ns,0.011263
mlsd_top,max_delays_ns,1
mlsd_top,period_ns,1
mlsd_top,power_mw,116.91
mlsd_top,setup_slack_ns,0.051878
mlsd_top,synth_cells,9360
mlsd_top,timed_endpoints,10388
mlsd_top,wire_length_um,143620
mlsd_top_revision_1,bench_idle_end_ns,2589.3
mlsd_top_revision_1,bench_idle_start_ns,389.3
mlsd_top_revision_1,bench_latency_cycles,195
mlsd_top_revision_1,bench_load_end_ns,4828.8
mlsd_top_revision_1,bench_load_start_ns,3105
mlsd_top_revision_1,bench_symbols_per_cycle,8
mlsd_top_revision_1,cell_area_um2,1766.34
mlsd_top_revision_1,core_area_um2,86713.8
mlsd_top_revision_1,die_area_um2,88132.8
mlsd_top_revision_1,excepted_endpoints,692
mlsd_top_revision_1,exceptions,16
mlsd_top_revision_1,hold_slack_ns,0.011415
mlsd_top_revision_1,max_delays_ns,1
mlsd_top_revision_1,period_ns,1
mlsd_top_revision_1,power_mw,141.036
mlsd_top_revision_1,setup_slack_ns,0.022985
mlsd_top_revision_1,synth_cells,9339
mlsd_top_revision_1,timed_endpoints,10404
mlsd_top_revision_1,wire_length_um,140580
