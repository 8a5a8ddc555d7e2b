name,figure,value
hca,bench_cycles,41886
hca,bench_ray_gap_cycles,7
hca,bench_ray_latency_cycles,79
hca,bench_ray_stall_cycles,0
hca,bench_workload_end_ns,523144
hca,bench_workload_start_ns,464294
hca,cell_area_um2,680909
hca,core_area_um2,3.52431e+06
hca,die_area_um2,3.60586e+06
hca,die_aspect_ratio,1.5001
hca,excepted_endpoints,7006
hca,exceptions,8
hca,hold_slack_ns,-0.492959
hca,max_delays_ns,12.5
hca,period_ns,12.5
hca,power_mw,163.15
hca,setup_slack_ns,-7.69301
hca,synth_cells,53217
hca,timed_endpoints,50263
hca,wire_length_um,4.59766e+06
