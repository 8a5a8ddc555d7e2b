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
# Placement still leaves global routing overflowing (runs/floorplan_r3.rst), so the router goes on
# with congestion left and the detailed router starts from those guides.
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $build/reports/route_congestion.rpt -verbose
elapsed "global routing"

# ANTENNAS
# The run-time copy of the SRAM LEF gives every macro input a gate area, so nets into the macros
# are repaired too. The ratio margin covers the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
elapsed "antenna repair"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_routed.odb

# DETAILED ROUTING
set_thread_count $::env(HCA_ROUTE_THREADS)
# While global routing overflows, each pass of the detailed router after the first removes only a
# small share of the violations, so the stage stops after five passes.
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 4 -verbose 1
elapsed "detailed routing"
check_antennas -report_file $build/reports/route_antennas.rpt
write_db $build/routed.odb
