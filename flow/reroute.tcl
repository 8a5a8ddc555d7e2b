set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "reroute: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/repaired.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc

# THE FINAL ROUTE
# The repaired block (diodes, timing and electrical repairs placed on the trial routes, no wires:
# flow/repair.tcl) is routed from the start with the routing stage's settings (flow/route.tcl):
# ten rounds of congestion rip-up in the global router, what overflow is left goes to the detailed
# router in the guides, and fifteen detailed passes with a report after each.
source $flow/routing_layers.tcl
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $build/reports/reroute_congestion.rpt -verbose
elapsed "global routing"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_rerouted.odb

set_thread_count $::env(HCA_ROUTE_THREADS)
detailed_route -output_drc $build/reports/reroute_drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
elapsed "detailed routing"
write_db $build/rerouted.odb
