name,figure,value
khadi_qm,bench_cycles,4667
khadi_qm,bench_egress_gbps,230.4
khadi_qm,bench_egress_ready_use,1
khadi_qm,bench_idle_latency_cycles,8
khadi_qm,bench_ingress_gbps,230.4
khadi_qm,bench_pending_gbps,230.4
khadi_qm,bench_round_gbps,230.4
khadi_qm,bench_window_end_ns,3518
khadi_qm,bench_window_start_ns,1293
khadi_qm,cell_area_um2,10397.3
khadi_qm,core_area_um2,60519.4
khadi_qm,die_area_um2,62672.3
khadi_qm,die_aspect_ratio,1.19552
khadi_qm,excepted_endpoints,284
khadi_qm,exceptions,14
khadi_qm,hold_slack_ns,0.004984
khadi_qm,max_delays_ns,1
khadi_qm,period_ns,1.111
khadi_qm,power_mw,153.859
khadi_qm,setup_slack_ns,0.01349
khadi_qm,synth_cells,62657
khadi_qm,timed_endpoints,54284
khadi_qm,wire_length_um,938697
khadi_qm_eco,bench_cycles,4667
khadi_qm_eco,bench_egress_gbps,230.4
khadi_qm_eco,bench_egress_ready_use,1
khadi_qm_eco,bench_idle_latency_cycles,8
khadi_qm_eco,bench_ingress_gbps,230.4
khadi_qm_eco,bench_pending_gbps,230.4
khadi_qm_eco,bench_round_gbps,230.4
khadi_qm_eco,bench_window_end_ns,3518
khadi_qm_eco,bench_window_start_ns,1293
khadi_qm_eco,cell_area_um2,10397.9
khadi_qm_eco,core_area_um2,60519.4
khadi_qm_eco,die_area_um2,62672.3
khadi_qm_eco,die_aspect_ratio,1.19552
khadi_qm_eco,eco_cells_touched,7
khadi_qm_eco,eco_cells_touched_pct,0.0097306
khadi_qm_eco,excepted_endpoints,284
khadi_qm_eco,exceptions,14
khadi_qm_eco,hold_slack_ns,0.004926
khadi_qm_eco,max_delays_ns,1
khadi_qm_eco,period_ns,1.111
khadi_qm_eco,power_mw,153.987
khadi_qm_eco,setup_slack_ns,0.010762
khadi_qm_eco,synth_cells,62657
khadi_qm_eco,timed_endpoints,54284
khadi_qm_eco,wire_length_um,953921
