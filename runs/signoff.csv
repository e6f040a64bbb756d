name,figure,value
kingfisher,bench_bist_cycles,2577
kingfisher,bench_egress_alignment_cycles,10
kingfisher,bench_line_bytes_per_cycle,0.55543
kingfisher,bench_port_bytes_per_cycle,1.00002
kingfisher,cell_area_um2,1.26595e+06
kingfisher,core_area_um2,2.93016e+06
kingfisher,die_area_um2,6.6564e+06
kingfisher,excepted_endpoints,1382
kingfisher,exceptions,35
kingfisher,hold_slack_ns,0.049377
kingfisher,max_delays_ns,87.146
kingfisher,period_ns,7.143
kingfisher,power_mw,171.094
kingfisher,setup_slack_ns,0.223616
kingfisher,synth_cells,64129
kingfisher,timed_endpoints,70977
kingfisher,wire_length_um,5.06655e+06
