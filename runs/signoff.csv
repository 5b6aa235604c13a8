name,figure,value
hollow_mgb,bench_copy_rate_pct,100
hollow_mgb,bench_discard_ingress_rate_pct,82.1
hollow_mgb,bench_first_copy_cycles,10
hollow_mgb,bench_ingress_rate_pct,100
hollow_mgb,bench_ready_ingress_rate_pct,82.1
hollow_mgb,bench_traffic_end_ns,155779
hollow_mgb,bench_traffic_start_ns,140735
hollow_mgb,bench_workload_ingress_rate_pct,100
hollow_mgb,cell_area_um2,3751.11
hollow_mgb,core_area_um2,140277
hollow_mgb,die_area_um2,141088
hollow_mgb,excepted_endpoints,17288
hollow_mgb,exceptions,17
hollow_mgb,hold_slack_ns,0.008289
hollow_mgb,max_delays_ns,10.833
hollow_mgb,period_ns,0.833
hollow_mgb,power_mw,348.111
hollow_mgb,setup_slack_ns,0.051562
hollow_mgb,standard_cell_power_mw,33.3977
hollow_mgb,synth_cells,11900
hollow_mgb,timed_endpoints,41989
hollow_mgb,wire_length_um,667534
mgb_slice,bench_copy_rate_pct,100
mgb_slice,bench_discard_ingress_rate_pct,82.1
mgb_slice,bench_first_copy_cycles,10
mgb_slice,bench_ingress_rate_pct,100
mgb_slice,bench_ready_ingress_rate_pct,82.1
mgb_slice,bench_traffic_end_ns,155779
mgb_slice,bench_traffic_start_ns,140735
mgb_slice,bench_workload_ingress_rate_pct,100
mgb_slice,cell_area_um2,3753.02
mgb_slice,core_area_um2,11177.8
mgb_slice,die_area_um2,11384.1
mgb_slice,excepted_endpoints,0
mgb_slice,exceptions,1
mgb_slice,hold_slack_ns,0.003862
mgb_slice,period_ns,0.833
mgb_slice,power_mw,36.1706
mgb_slice,setup_slack_ns,0.023171
mgb_slice,standard_cell_power_mw,16.5339
mgb_slice,synth_cells,15370
mgb_slice,timed_endpoints,33778
mgb_slice,wire_length_um,191323
