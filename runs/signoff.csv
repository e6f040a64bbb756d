name,figure,value
kingfisher,bench_bist_cycles,2577
kingfisher,bench_egress_alignment_cycles,10
kingfisher,bench_line_bytes_per_cycle,0.55543
kingfisher,bench_port_bytes_per_cycle,1.00002
kingfisher,cell_area_um2,1.24579e+06
kingfisher,core_area_um2,2.93016e+06
kingfisher,core_power_mw,76.3036
kingfisher,die_area_um2,6.6564e+06
kingfisher,excepted_endpoints,1394
kingfisher,exceptions,35
kingfisher,hold_slack_ns,0.059216
kingfisher,max_delays_ns,87.146
kingfisher,period_ns,7.143
kingfisher,power_mw,120.371
kingfisher,setup_slack_ns,0.166133
kingfisher,synth_cells,63135
kingfisher,timed_endpoints,72240
kingfisher,wire_length_um,5.26117e+06
