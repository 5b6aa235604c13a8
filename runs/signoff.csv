name,figure,value
hollow_mgb,bench_copy_rate_pct,100
hollow_mgb,bench_discard_ingress_rate_pct,82.1
hollow_mgb,bench_first_copy_cycles,10
hollow_mgb,bench_ingress_rate_pct,100
hollow_mgb,bench_ready_ingress_rate_pct,82.1
hollow_mgb,bench_traffic_end_ns,155779
hollow_mgb,bench_traffic_start_ns,140735
hollow_mgb,bench_workload_ingress_rate_pct,100
hollow_mgb,cell_area_um2,4466.01
hollow_mgb,core_area_um2,140277
hollow_mgb,die_area_um2,141088
hollow_mgb,excepted_endpoints,340
hollow_mgb,exceptions,14
hollow_mgb,hold_slack_ns,0.002872
hollow_mgb,max_delays_ns,0.833
hollow_mgb,period_ns,0.833
hollow_mgb,power_mw,372.98
hollow_mgb,setup_slack_ns,0.03886
hollow_mgb,synth_cells,11890
hollow_mgb,timed_endpoints,37752
hollow_mgb,wire_length_um,677190
hollow_mgb_eco,bench_copy_rate_pct,100
hollow_mgb_eco,bench_discard_ingress_rate_pct,82.1
hollow_mgb_eco,bench_first_copy_cycles,10
hollow_mgb_eco,bench_ingress_rate_pct,100
hollow_mgb_eco,bench_ready_ingress_rate_pct,82.1
hollow_mgb_eco,bench_traffic_end_ns,155779
hollow_mgb_eco,bench_traffic_start_ns,140735
hollow_mgb_eco,bench_workload_ingress_rate_pct,100
hollow_mgb_eco,cell_area_um2,4466.01
hollow_mgb_eco,core_area_um2,140277
hollow_mgb_eco,die_area_um2,141088
hollow_mgb_eco,excepted_endpoints,340
hollow_mgb_eco,exceptions,14
hollow_mgb_eco,hold_slack_ns,0.004882
hollow_mgb_eco,max_delays_ns,0.833
hollow_mgb_eco,period_ns,0.833
hollow_mgb_eco,power_mw,372.992
hollow_mgb_eco,setup_slack_ns,0.038881
hollow_mgb_eco,synth_cells,11900
hollow_mgb_eco,timed_endpoints,37752
hollow_mgb_eco,wire_length_um,677268
mgb_slice,bench_copy_rate_pct,100
mgb_slice,bench_discard_ingress_rate_pct,82.1
mgb_slice,bench_first_copy_cycles,10
mgb_slice,bench_ingress_rate_pct,100
mgb_slice,bench_ready_ingress_rate_pct,82.1
mgb_slice,bench_traffic_end_ns,155779
mgb_slice,bench_traffic_start_ns,140735
mgb_slice,bench_workload_ingress_rate_pct,100
mgb_slice,cell_area_um2,3796.63
mgb_slice,core_area_um2,11362.6
mgb_slice,die_area_um2,11570.7
mgb_slice,excepted_endpoints,0
mgb_slice,exceptions,2
mgb_slice,hold_slack_ns,0.003643
mgb_slice,period_ns,0.833
mgb_slice,power_mw,38.6888
mgb_slice,setup_slack_ns,0.019151
mgb_slice,synth_cells,16162
mgb_slice,timed_endpoints,27430
mgb_slice,wire_length_um,184668
mgb_slice_eco,bench_copy_rate_pct,100
mgb_slice_eco,bench_discard_ingress_rate_pct,82.1
mgb_slice_eco,bench_first_copy_cycles,10
mgb_slice_eco,bench_ingress_rate_pct,100
mgb_slice_eco,bench_ready_ingress_rate_pct,82.1
mgb_slice_eco,bench_traffic_end_ns,155779
mgb_slice_eco,bench_traffic_start_ns,140735
mgb_slice_eco,bench_workload_ingress_rate_pct,100
mgb_slice_eco,cell_area_um2,3796.63
mgb_slice_eco,core_area_um2,11362.6
mgb_slice_eco,die_area_um2,11570.7
mgb_slice_eco,excepted_endpoints,0
mgb_slice_eco,exceptions,2
mgb_slice_eco,hold_slack_ns,0.003643
mgb_slice_eco,period_ns,0.833
mgb_slice_eco,power_mw,38.6902
mgb_slice_eco,setup_slack_ns,0.019832
mgb_slice_eco,synth_cells,15909
mgb_slice_eco,timed_endpoints,27434
mgb_slice_eco,wire_length_um,184749
