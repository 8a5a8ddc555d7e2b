set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "route: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/cts.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc

# GLOBAL ROUTING
source $flow/routing_layers.tcl
global_route -congestion_iterations 50 -congestion_report_file $build/reports/route_congestion.rpt -verbose
elapsed "global routing"

# ANTENNAS
# The SRAM pins carry a gate area in the run-time LEF, so their nets are checked too.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
elapsed "antenna repair"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement -max_displacement {600 400}
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_incremental.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_routed.odb
elapsed "repair on global routes"

# DETAILED ROUTING
set_thread_count $::env(HCA_ROUTE_THREADS)
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter 64 -verbose 1
elapsed "detailed routing"
write_db $build/routed.odb

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
elapsed "fill"
