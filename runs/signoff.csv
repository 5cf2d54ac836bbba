name,figure,value
lane_rx,bench_deskew_gblocks_per_s,1.5604
lane_rx,cell_area_um2,4195.53
lane_rx,core_area_um2,6341.28
lane_rx,die_area_um2,6702.63
lane_rx,excepted_endpoints,1704
lane_rx,exceptions,14
lane_rx,hold_slack_ns,0.017744
lane_rx,max_delays_ns,0.7
lane_rx,period_ns,1
lane_rx,power_mw,6.28593
lane_rx,setup_slack_ns,0.169273
lane_rx,synth_cells,25472
lane_rx,timed_endpoints,21418
lane_rx,wire_length_um,106397
