name,figure,value
bc7e,bench_gtexel_per_s,8
bc7e,bench_window_end_ns,2128
bc7e,bench_window_start_ns,114
bc7e,cell_area_um2,4436.74
bc7e,core_area_um2,257303
bc7e,die_area_um2,257377
bc7e,excepted_endpoints,1392
bc7e,exceptions,13
bc7e,hold_slack_ns,0.008081
bc7e,max_delays_ns,7
bc7e,period_ns,1
bc7e,power_mw,327.492
bc7e,setup_slack_ns,0.015354
bc7e,synth_cells,15387
bc7e,timed_endpoints,38955
bc7e,wire_length_um,785883
bc7e_tile,bench_tile_latency_cycles,153
bc7e_tile,cell_area_um2,13909.6
bc7e_tile,core_area_um2,22684.1
bc7e_tile,die_area_um2,23341.1
bc7e_tile,excepted_endpoints,0
bc7e_tile,exceptions,3
bc7e_tile,hold_slack_ns,0.006594
bc7e_tile,period_ns,1
bc7e_tile,power_mw,38.2892
bc7e_tile,setup_slack_ns,0.023984
bc7e_tile,synth_cells,90645
bc7e_tile,timed_endpoints,88398
bc7e_tile,wire_length_um,429464
