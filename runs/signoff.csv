name,figure,value
ultx_chan,bench_lane_msps,491.64
ultx_chan,bench_prefix_latency_cycles,6
ultx_chan,cell_area_um2,7955.05
ultx_chan,core_area_um2,28348
ultx_chan,die_area_um2,29086.1
ultx_chan,excepted_endpoints,137
ultx_chan,exceptions,15
ultx_chan,hold_slack_ns,0.002089
ultx_chan,max_delays_ns,0.8
ultx_chan,period_ns,0.941
ultx_chan,power_mw,69.9366
ultx_chan,setup_slack_ns,0
ultx_chan,synth_cells,51859
ultx_chan,timed_endpoints,24822
ultx_chan,wire_length_um,235537
ultx_top,bench_lane_msps,491.64
ultx_top,bench_prefix_latency_cycles,6
ultx_top,cell_area_um2,5940.69
ultx_top,core_area_um2,177544
ultx_top,die_area_um2,179389
ultx_top,excepted_endpoints,911
ultx_top,exceptions,29
ultx_top,hold_slack_ns,0.005679
ultx_top,max_delays_ns,0.8
ultx_top,multicycles,2
ultx_top,period_ns,0.941
ultx_top,power_mw,348.335
ultx_top,setup_slack_ns,0
ultx_top,synth_cells,36391
ultx_top,timed_endpoints,18268
ultx_top,wire_length_um,342062
