name,figure,value
callisto_mlg,bench_deskew_gblocks_per_s,1.5606
callisto_mlg,bench_inphase_gblocks_per_s,1.5609
callisto_mlg,cell_area_um2,14287.4
callisto_mlg,core_area_um2,67893.8
callisto_mlg,die_area_um2,69192
callisto_mlg,excepted_endpoints,248
callisto_mlg,exceptions,10
callisto_mlg,hold_slack_ns,0.004152
callisto_mlg,max_delays_ns,0.7
callisto_mlg,period_ns,1
callisto_mlg,power_mw,165.631
callisto_mlg,setup_slack_ns,0.01056
callisto_mlg,synth_cells,91145
callisto_mlg,timed_endpoints,65759
callisto_mlg,wire_length_um,724748
lane_rx,bench_deskew_gblocks_per_s,1.5606
lane_rx,cell_area_um2,4195.53
lane_rx,core_area_um2,6341.28
lane_rx,die_area_um2,6702.63
lane_rx,excepted_endpoints,1704
lane_rx,exceptions,14
lane_rx,hold_slack_ns,0.017744
lane_rx,max_delays_ns,0.7
lane_rx,period_ns,1
lane_rx,power_mw,6.28594
lane_rx,setup_slack_ns,0.169273
lane_rx,synth_cells,25472
lane_rx,timed_endpoints,21418
lane_rx,wire_length_um,106397
