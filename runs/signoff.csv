name,figure,value
hca,bench_cycles,41886
hca,bench_ray_gap_cycles,7
hca,bench_ray_latency_cycles,79
hca,bench_ray_stall_cycles,0
hca,bench_workload_end_ns,523144
hca,bench_workload_start_ns,464294
hca,cell_area_um2,696682
hca,core_area_um2,4.19081e+06
hca,die_area_um2,4.27969e+06
hca,die_aspect_ratio,1.5
hca,excepted_endpoints,7022
hca,exceptions,8
hca,hold_slack_ns,-0.098067
hca,max_delays_ns,12.5
hca,period_ns,12.5
hca,power_mw,141.165
hca,setup_slack_ns,-1.61999
hca,synth_cells,53579
hca,timed_endpoints,50932
hca,wire_length_um,3.9049e+06
hca_eco,bench_cycles,41886
hca_eco,bench_ray_gap_cycles,7
hca_eco,bench_ray_latency_cycles,79
hca_eco,bench_ray_stall_cycles,0
hca_eco,bench_workload_end_ns,523144
hca_eco,bench_workload_start_ns,464294
hca_eco,cell_area_um2,697171
hca_eco,core_area_um2,4.19081e+06
hca_eco,die_area_um2,4.27969e+06
hca_eco,die_aspect_ratio,1.5
hca_eco,eco_cells_changed,48
hca_eco,excepted_endpoints,7022
hca_eco,exceptions,8
hca_eco,hold_slack_ns,-0.098363
hca_eco,max_delays_ns,12.5
hca_eco,period_ns,12.5
hca_eco,power_mw,141.165
hca_eco,setup_slack_ns,-1.62133
hca_eco,synth_cells,53696
hca_eco,timed_endpoints,50932
hca_eco,wire_length_um,3.90753e+06
