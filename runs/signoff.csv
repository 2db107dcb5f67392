name,figure,value
hempstead_wde,bench_block_segment_frame_interval_cycles,127.15
hempstead_wde,bench_frame_interval_cycles,128.2
hempstead_wde,bench_long_frame_interval_cycles,85.47
hempstead_wde,bench_loop_overhead_cycles,35.3
hempstead_wde,bench_short_frame_interval_cycles,2
hempstead_wde,bench_slots,16
hempstead_wde,bench_unaligned_frame_interval_cycles,143.48
hempstead_wde,bench_xrdy_to_read_cycles,11
hempstead_wde,cell_area_um2,18913.2
hempstead_wde,core_area_um2,78838.1
hempstead_wde,die_area_um2,81910.4
hempstead_wde,excepted_endpoints,182
hempstead_wde,exceptions,10
hempstead_wde,frame_interval_over_bound_cycles,-0.2
hempstead_wde,hold_slack_ns,0.001866
hempstead_wde,max_delays_ns,0.689
hempstead_wde,period_ns,0.689
hempstead_wde,power_mw,161.852
hempstead_wde,setup_slack_ns,0.010979
hempstead_wde,synth_cells,67549
hempstead_wde,timed_endpoints,85866
hempstead_wde,wire_length_um,1.49268e+06
