set build $::env(HCA_BUILD)
set round $::env(HCA_ANTENNA_ROUND)
set input $::env(HCA_ANTENNA_INPUT)
set started [clock seconds]
proc elapsed {step} {
  global started round
  puts [format "antenna round %s: %s done after %d s" $round $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/$input
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
source $flow/routing_layers.tcl
source $flow/wires.tcl
file mkdir $build/reports
set label "antenna round $round"
source $flow/in_place.tcl

# ANTENNA ROUND ON DETAILED ROUTES
# Each full route breaks the antenna rules on nets of its own (430 nets on the reroute stage's
# routes, 395 of them not broken on the trial's, runs/route_r6.rst), so diodes for a full route's
# violations only hold if the route that follows keeps every other net's wire. This stage is one
# such round, in an OpenROAD session of its own: diodes for what the routed database breaks, and
# the detailed router on the routed block, every other wire kept. The Makefile runs it twice, each
# on the last one's database.

# The wires of the nets with a non-default rule that reach a port, as routed: the detailed router
# writes the clock trunk's port stub back as a single point when it runs again on a routed block.
write_def $build/reports/antenna${round}_routed.def

set touched [dict create]
if {![check_antennas -report_file $build/reports/antenna${round}_before.rpt]} {
  puts "$label: no antenna violation; the database is written unchanged"
  write_db $build/antenna${round}.odb
  exit
}
foreach name [diode_round $block] { dict set touched $name 1 }
legalize_aside $block
elapsed "diodes"

# Nets that reach a pin of more than one shape, and nets of pins on which an earlier attempt
# stopped, are routed again with the diodes' nets (flow/in_place.tcl).
unwire_multi_port $block touched
unwire_listed_pins $block $::env(HCA_UNWIRED_PINS) touched

set_thread_count $::env(HCA_ROUTE_THREADS)
detailed_route -output_drc $build/reports/antenna${round}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
elapsed "detailed routing"
restore_rule_wires $block $build/reports/antenna${round}_routed.def $touched antenna 1
check_antennas -report_file $build/reports/antenna${round}_after.rpt
write_db $build/antenna${round}.odb
elapsed "stage"
