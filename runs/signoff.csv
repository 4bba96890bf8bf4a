name,figure,value
beaminster_sf,bench_cycles,5551
beaminster_sf,bench_global_lookup_cycles,10
beaminster_sf,bench_link_flits_per_kcycle,1000
beaminster_sf,bench_link_request_slot_percent,100
beaminster_sf,bench_link_snoop_slot_percent,1
beaminster_sf,bench_private_hit_cycles,6
beaminster_sf,bench_requests_per_kcycle,2000
beaminster_sf,bench_window_end_ns,5764
beaminster_sf,bench_window_start_ns,1316
beaminster_sf,cell_area_um2,16298.4
beaminster_sf,core_area_um2,58515.5
beaminster_sf,die_area_um2,60655.1
beaminster_sf,excepted_endpoints,444
beaminster_sf,exceptions,18
beaminster_sf,hold_slack_ns,0.002134
beaminster_sf,max_delays_ns,16.111
beaminster_sf,period_ns,1.111
beaminster_sf,power_mw,106.493
beaminster_sf,setup_slack_ns,0.007521
beaminster_sf,synth_cells,104566
beaminster_sf,timed_endpoints,78121
beaminster_sf,wire_length_um,907507
beaminster_sf_b,bench_cycles,5551
beaminster_sf_b,bench_global_lookup_cycles,10
beaminster_sf_b,bench_link_flits_per_kcycle,1000
beaminster_sf_b,bench_link_request_slot_percent,100
beaminster_sf_b,bench_link_snoop_slot_percent,1
beaminster_sf_b,bench_private_hit_cycles,6
beaminster_sf_b,bench_requests_per_kcycle,2000
beaminster_sf_b,bench_window_end_ns,5764
beaminster_sf_b,bench_window_start_ns,1316
beaminster_sf_b,cell_area_um2,16382.8
beaminster_sf_b,core_area_um2,58515.5
beaminster_sf_b,die_area_um2,60655.1
beaminster_sf_b,excepted_endpoints,444
beaminster_sf_b,exceptions,18
beaminster_sf_b,hold_slack_ns,0.001083
beaminster_sf_b,max_delays_ns,16.111
beaminster_sf_b,period_ns,1.111
beaminster_sf_b,power_mw,106.26
beaminster_sf_b,setup_slack_ns,0.003045
beaminster_sf_b,synth_cells,125452
beaminster_sf_b,timed_endpoints,78116
beaminster_sf_b,wire_length_um,914117
