# EXTRACTION AHEAD OF THE TIMING REPAIRS
# A session of its own, which writes only the SPEF and the figures: extraction reorders each
# net's wire into chained paths (several vias and corners to a path), and the detailed router
# misreads those when it routes the block again. On b142c0e's routes it stopped with DRT-1010
# (non-orthogonal wire) on 76 nets, and once those were split it read the wires of other nets on
# the wrong layers: one pass reported 874,669 violations on the unchanged routes, against 658 when
# it read them as it had written them (runs/route_r5.rst). flow/repair.tcl and flow/closure.tcl
# read this SPEF into sessions that have not extracted.
set build $::env(HCA_BUILD)
set started [clock seconds]
set flow [file dirname [file normalize [info script]]]
# The database and the SPEF are named by the caller: the repair stage extracts the trial routes,
# the closure stage the routed block.
read_db $build/$::env(HCA_EXTRACT_DB)
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
file mkdir $build/reports

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $build/reports/$::env(HCA_EXTRACT_SPEF)
puts [format "extraction: done after %d s" [expr {[clock seconds] - $started}]]
