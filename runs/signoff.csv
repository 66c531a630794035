name,figure,value
ultx_top,bench_lane_msps,491.64
ultx_top,bench_prefix_latency_cycles,6
ultx_top,cell_area_um2,5420.68
ultx_top,core_area_um2,177539
ultx_top,die_area_um2,179389
ultx_top,excepted_endpoints,612
ultx_top,exceptions,20
ultx_top,hold_slack_ns,-0.172465
ultx_top,max_delays_ns,0.8
ultx_top,multicycles,-1
ultx_top,period_ns,0.941
ultx_top,power_mw,350.022
ultx_top,setup_slack_ns,-0.143327
ultx_top,synth_cells,35713
ultx_top,timed_endpoints,17520
ultx_top,wire_length_um,265992
