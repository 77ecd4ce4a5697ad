name,figure,value
fxs_phy,bench_bist_cycles,600
fxs_phy,bench_credit_latency_max,3
fxs_phy,bench_credit_latency_mean,3
fxs_phy,bench_credits_measured,74622
fxs_phy,bench_cycles,37368
fxs_phy,bench_init_after_reset_cycles,1
fxs_phy,bench_overhead_blocks_from_vectors,780
fxs_phy,bench_pending_burst_blocks,19
fxs_phy,bench_pending_burst_placed,19
fxs_phy,bench_pending_rest_checks,4
fxs_phy,bench_phy_blocks_per_cycle,2
fxs_phy,bench_queue_pattern_entries,48
fxs_phy,bench_queue_pattern_placed,66
fxs_phy,bench_queue_phy_blocks_per_cycle,1.7083
fxs_phy,bench_queue_switch_entries,34
fxs_phy,bench_queue_switch_placed,34
fxs_phy,bench_queue_window_end_ns,17346.5
fxs_phy,bench_queue_window_start_ns,14520.5
fxs_phy,bench_register_transfer_cycles,7
fxs_phy,bench_reset_release_checks,1
fxs_phy,bench_small_pool_blocks_per_cycle,2
fxs_phy,bench_small_pool_credits,100
fxs_phy,bench_start_write_cycles,18
fxs_phy,bench_window_end_ns,34559.6
fxs_phy,bench_window_start_ns,30791.6
fxs_phy,cell_area_um2,5566.96
fxs_phy,core_area_um2,12555.1
fxs_phy,die_area_um2,12615.8
fxs_phy,excepted_endpoints,18
fxs_phy,exceptions,9
fxs_phy,hold_slack_ns,0.015681
fxs_phy,max_delays_ns,0.941
fxs_phy,period_ns,0.941
fxs_phy,power_mw,45.8975
fxs_phy,setup_slack_ns,0.016983
fxs_phy,synth_cells,31195
fxs_phy,timed_endpoints,40808
fxs_phy,wire_length_um,274546
fxs_top,bench_bist_cycles,600
fxs_top,bench_credit_latency_max,3
fxs_top,bench_credit_latency_mean,3
fxs_top,bench_credits_measured,74622
fxs_top,bench_cycles,37368
fxs_top,bench_init_after_reset_cycles,1
fxs_top,bench_overhead_blocks_from_vectors,780
fxs_top,bench_pending_burst_blocks,19
fxs_top,bench_pending_burst_placed,19
fxs_top,bench_pending_rest_checks,4
fxs_top,bench_phy_blocks_per_cycle,2
fxs_top,bench_queue_pattern_entries,48
fxs_top,bench_queue_pattern_placed,66
fxs_top,bench_queue_phy_blocks_per_cycle,1.7083
fxs_top,bench_queue_switch_entries,34
fxs_top,bench_queue_switch_placed,34
fxs_top,bench_queue_window_end_ns,17346.5
fxs_top,bench_queue_window_start_ns,14520.5
fxs_top,bench_register_transfer_cycles,7
fxs_top,bench_reset_release_checks,1
fxs_top,bench_small_pool_blocks_per_cycle,2
fxs_top,bench_small_pool_credits,100
fxs_top,bench_start_write_cycles,18
fxs_top,bench_window_end_ns,34559.6
fxs_top,bench_window_start_ns,30791.6
fxs_top,cell_area_um2,4388.27
fxs_top,core_area_um2,168587
fxs_top,die_area_um2,168857
fxs_top,excepted_endpoints,756
fxs_top,exceptions,19
fxs_top,hold_slack_ns,0.01045
fxs_top,max_delays_ns,17.1994
fxs_top,period_ns,0.941
fxs_top,power_mw,390.599
fxs_top,setup_slack_ns,0.03677
fxs_top,synth_cells,15437
fxs_top,timed_endpoints,35505
fxs_top,wire_length_um,798531
