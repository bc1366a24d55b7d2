name,figure,value
acct_partition,bench_compactor_width,8
acct_partition,bench_cycles,27054
acct_partition,bench_fullset_cycles_per_packet,32
acct_partition,bench_random_updates_per_cycle,7.085
acct_partition,bench_updates_per_cycle,8
acct_partition,bench_workload_end_ns,5740.2
acct_partition,bench_workload_start_ns,239.9
acct_partition,cell_area_um2,4325.8
acct_partition,core_area_um2,18559.8
acct_partition,die_area_um2,18559.8
acct_partition,excepted_endpoints,0
acct_partition,exceptions,2
acct_partition,hold_slack_ns,0.008845
acct_partition,period_ns,0.833
acct_partition,power_mw,20.3674
acct_partition,setup_slack_ns,0.058797
acct_partition,synth_cells,21697
acct_partition,timed_endpoints,23304
acct_partition,wire_length_um,192102
ambleside_acct,bench_compactor_width,8
ambleside_acct,bench_cycles,27054
ambleside_acct,bench_fullset_cycles_per_packet,32
ambleside_acct,bench_random_updates_per_cycle,7.085
ambleside_acct,bench_updates_per_cycle,8
ambleside_acct,bench_workload_end_ns,5740.2
ambleside_acct,bench_workload_start_ns,239.9
ambleside_acct,cell_area_um2,3059.32
ambleside_acct,core_area_um2,117555
ambleside_acct,die_area_um2,117555
ambleside_acct,excepted_endpoints,10
ambleside_acct,exceptions,8
ambleside_acct,fullset_lane_cycles,256
ambleside_acct,hold_slack_ns,0.011155
ambleside_acct,max_delays_ns,2.499
ambleside_acct,period_ns,0.833
ambleside_acct,power_mw,105.411
ambleside_acct,setup_slack_ns,0.026996
ambleside_acct,synth_cells,14642
ambleside_acct,timed_endpoints,15316
ambleside_acct,update_rate_per_lane,1
ambleside_acct,wire_length_um,219442
ambleside_acct-corr_limit,bench_compactor_width,8
ambleside_acct-corr_limit,bench_cycles,27054
ambleside_acct-corr_limit,bench_fullset_cycles_per_packet,32
ambleside_acct-corr_limit,bench_random_updates_per_cycle,7.085
ambleside_acct-corr_limit,bench_updates_per_cycle,8
ambleside_acct-corr_limit,bench_workload_end_ns,6263.9
ambleside_acct-corr_limit,bench_workload_start_ns,261.8
ambleside_acct-corr_limit,cell_area_um2,3172.84
ambleside_acct-corr_limit,core_area_um2,117555
ambleside_acct-corr_limit,die_area_um2,117555
ambleside_acct-corr_limit,excepted_endpoints,10
ambleside_acct-corr_limit,exceptions,8
ambleside_acct-corr_limit,fullset_lane_cycles,256
ambleside_acct-corr_limit,hold_slack_ns,0.011686
ambleside_acct-corr_limit,max_delays_ns,2.727
ambleside_acct-corr_limit,period_ns,0.909
ambleside_acct-corr_limit,power_mw,79.6494
ambleside_acct-corr_limit,setup_slack_ns,0.011599
ambleside_acct-corr_limit,synth_cells,14608
ambleside_acct-corr_limit,timed_endpoints,15304
ambleside_acct-corr_limit,update_rate_per_lane,1
ambleside_acct-corr_limit,wire_length_um,240586
ambleside_acct-rect,bench_compactor_width,8
ambleside_acct-rect,bench_cycles,27054
ambleside_acct-rect,bench_fullset_cycles_per_packet,32
ambleside_acct-rect,bench_random_updates_per_cycle,7.085
ambleside_acct-rect,bench_updates_per_cycle,8
ambleside_acct-rect,bench_workload_end_ns,5740.2
ambleside_acct-rect,bench_workload_start_ns,239.9
ambleside_acct-rect,cell_area_um2,2964.41
ambleside_acct-rect,core_area_um2,93999.7
ambleside_acct-rect,die_area_um2,93999.7
ambleside_acct-rect,excepted_endpoints,10
ambleside_acct-rect,exceptions,8
ambleside_acct-rect,fullset_lane_cycles,256
ambleside_acct-rect,hold_slack_ns,0.007925
ambleside_acct-rect,max_delays_ns,2.499
ambleside_acct-rect,period_ns,0.833
ambleside_acct-rect,power_mw,105.113
ambleside_acct-rect,setup_slack_ns,0.045348
ambleside_acct-rect,synth_cells,14642
ambleside_acct-rect,timed_endpoints,15316
ambleside_acct-rect,update_rate_per_lane,1
ambleside_acct-rect,wire_length_um,202072
