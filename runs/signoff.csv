name,figure,value
hca,bench_cycles,41886
hca,bench_ray_gap_cycles,7
hca,bench_ray_latency_cycles,79
hca,bench_ray_stall_cycles,0
hca,bench_workload_end_ns,523144
hca,bench_workload_start_ns,464294
hca,cell_area_um2,675001
hca,core_area_um2,3.52431e+06
hca,die_area_um2,3.60586e+06
hca,die_aspect_ratio,1.5001
hca,excepted_endpoints,7006
hca,exceptions,8
hca,hold_slack_ns,-0.572347
hca,max_delays_ns,12.5
hca,period_ns,12.5
hca,power_mw,150.612
hca,setup_slack_ns,-19.3306
hca,synth_cells,53217
hca,timed_endpoints,52321
hca,wire_length_um,4.58925e+06
hca_eco,bench_cycles,41886
hca_eco,bench_ray_gap_cycles,7
hca_eco,bench_ray_latency_cycles,79
hca_eco,bench_ray_stall_cycles,0
hca_eco,bench_workload_end_ns,523144
hca_eco,bench_workload_start_ns,464294
hca_eco,cell_area_um2,676229
hca_eco,core_area_um2,3.52431e+06
hca_eco,die_area_um2,3.60586e+06
hca_eco,die_aspect_ratio,1.5001
hca_eco,eco_cells_changed,121
hca_eco,excepted_endpoints,7006
hca_eco,exceptions,8
hca_eco,hold_slack_ns,-0.572473
hca_eco,max_delays_ns,12.5
hca_eco,period_ns,12.5
hca_eco,power_mw,150.628
hca_eco,setup_slack_ns,-19.3306
hca_eco,synth_cells,53503
hca_eco,timed_endpoints,52321
hca_eco,wire_length_um,4.61808e+06
