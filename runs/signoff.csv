name,figure,value
ultx_chan,bench_lane_msps,491.64
ultx_chan,bench_prefix_latency_cycles,6
ultx_chan,cell_area_um2,7855.08
ultx_chan,core_area_um2,28348
ultx_chan,die_area_um2,29086.1
ultx_chan,excepted_endpoints,137
ultx_chan,exceptions,13
ultx_chan,hold_slack_ns,0.004908
ultx_chan,max_delays_ns,0.8
ultx_chan,period_ns,0.941
ultx_chan,power_mw,70.0159
ultx_chan,setup_slack_ns,0
ultx_chan,synth_cells,51742
ultx_chan,timed_endpoints,24770
ultx_chan,wire_length_um,232961
ultx_top,bench_lane_msps,491.64
ultx_top,bench_prefix_latency_cycles,6
ultx_top,cell_area_um2,5851.44
ultx_top,core_area_um2,177539
ultx_top,die_area_um2,179389
ultx_top,excepted_endpoints,911
ultx_top,exceptions,27
ultx_top,hold_slack_ns,0.007364
ultx_top,max_delays_ns,0.8
ultx_top,multicycles,2
ultx_top,period_ns,0.941
ultx_top,power_mw,348.895
ultx_top,setup_slack_ns,0
ultx_top,synth_cells,36043
ultx_top,timed_endpoints,18248
ultx_top,wire_length_um,363798
