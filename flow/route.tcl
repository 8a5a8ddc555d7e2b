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
# Ten rounds of rip-up, as in the placement stage's report: on trial c3's tree five rounds left
# 2,263 gcell edges over, ten 1,356 and twenty 5,262 (runs/floorplan_r3.rst). What overflow is left
# goes to the detailed router in the guides.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/route_congestion.rpt -verbose
elapsed "global routing"

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_routed.odb

# DETAILED ROUTING
set_thread_count $::env(HCA_ROUTE_THREADS)
# The router stops after fifteen passes. On trial c3's tree its violations fell from 66,369 after
# the first pass to 3,552 after the sixth and 3,209 after the seventh (met1 and met2 shorts, trial
# r2), so the remaining passes of its full schedule would take hours for little.
set end_iteration 14
# A report after every pass (route_drc.rpt-N.rpt) shows where the violations stay while it runs.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iteration -verbose 1
elapsed "detailed routing"
write_db $build/detail_routed.odb
