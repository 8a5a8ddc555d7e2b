set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "closure: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/rerouted.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
source $flow/wires.tcl
file mkdir $build/reports
set label closure
source $flow/in_place.tcl

# CLOSURE ON THE ROUTED DATABASE
# What the final routes still break is mended here in one detailed route: the antenna ratios that
# the trial's diodes (flow/repair.tcl) do not cover, and the last setup, hold, slew and capacitance
# violations on extracted parasitics. Only new and resized cells move. The detailed router mends
# a routed block far more slowly than it routes one (2,176 violations after ten passes of an
# antenna round on b142c0e's routes, runs/route_r5.rst), so the two repairs share one route
# instead of a route each.
# The kit's extraction rules hold one RC corner, and sign-off extracts the slow corner with
# maximum and the fast one with minimum RC, so the repairs keep margins for the difference.
set setup_margin 0.1
set hold_margin 0.05
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

proc extracted_timing {label spef} {
  global build
  read_spef -corner slow $build/reports/closure_$spef.spef
  read_spef -corner fast $build/reports/closure_$spef.spef
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "closure: %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew and %d capacitance violations (both corners, extracted)" \
    $label $setup $tns $hold $slews $caps]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/closure_${label}_electrical.rpt
}

# Nets that the repairs change get placement estimates (without them the resizer falls back to
# wire-load models, EST-0027); every other net keeps its extracted parasitics, from the SPEF that
# flow/closure_extract.tcl wrote in a session of its own. This session extracts only after the
# routed database is written, since extraction reorders the wires into paths that the detailed
# router misreads (flow/closure_extract.tcl).
estimate_parasitics -placement
extracted_timing before before

# The wires of the nets with a non-default rule that reach a port, as routed: the detailed router
# writes the clock trunk's port stub back as a single point when it runs again on a routed block.
write_def $build/reports/closure_routed.def

set_thread_count $::env(HCA_ROUTE_THREADS)

# REPAIRS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# With incremental routing open on detailed routes, the resizer's first move stopped in the global
# router (GRT-0703, no segment connects to the pin position), also with -skip_pin_swap alone; with
# buffer removal left out as well, repair and the incremental routing of the changed nets ran
# through on the detailed routes of b142c0e (runs/route_r4.rst).
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
elapsed "repair"

# Legalization moves only the new and resized cells while every other cell is locked. Where that
# fails (DPL-0036, as on the frozen outline's full rows, where legalizing with no cell locked then
# moved 28,916 cells), it runs again with the other cells free. The cells that moved are found
# afterwards either way, and their nets routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement -max_displacement {600 400}} message]} {
  puts "closure: legalization with [llength $locked] cells locked failed ($message), again with them free"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_placement -max_displacement {600 400}
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne $now} {
    lappend changed $inst
    if {[lindex [dict get $before $name] 0] eq [lindex $now 0]} { incr moved }
  }
}
puts "closure: [llength $changed] cells added, resized or moved ($moved moved only)"

# Nets of the changed cells lose their wiring and get new guides; the others keep theirs.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "closure: [dict size $touched] nets routed again for the repairs"
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $build/reports/closure_congestion.rpt
elapsed "global routing"

# Diodes for what the final routes still break, after the repairs' incremental global routing and
# right before the detailed router, as in the antenna stage that routed its diodes without a
# stop: with the diode repair ahead of the repairs and their incremental global routing, the
# router stopped twice in its first passes with DRT-1231 (a reset pin of an unchanged scan flop
# without an access point), on b142c0e's routes and on the final routes of d2d45d5
# (runs/route_r6.rst). Nets that the repairs took the wire off are not checked here; the check
# after the route covers them.
set diode_nets {}
if {[check_antennas -report_file $build/reports/closure_antennas_before.rpt]} {
  set diode_nets [diode_round $block]
  foreach name $diode_nets { dict set touched $name 1 }
  legalize_aside $block
}
elapsed "diodes"

# Every signal wire comes off and the router routes the whole block from its guides: the
# untouched nets keep the reroute stage's guides, the changed ones have new guides from the
# incremental global routing above. Routed in place, with the nets of multi-port pins unwired as
# the antenna stage does, the closure stage stopped with DRT-1231 in the router's first pass on
# pins of the cells that its repairs add or resize (3, 7, 1 and 9 more pins in four attempts on the
# trial routes of 12567c6, runs/route_r8.rst), which diodes alone do not meet. The routing stage's
# fifteen passes, with a report after each.
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  dict set touched [$net getName] 1
}
puts "closure: wires taken off $wires more nets; the router routes every net from its guides"
detailed_route -output_drc $build/reports/closure_drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
elapsed "detailed routing"
# What the route still breaks of the antenna rules is reported (closure_antennas.rpt below) and
# repaired by the antenna stage.
restore_rule_wires $block $build/reports/closure_routed.def $touched closure 1
check_antennas -report_file $build/reports/closure_antennas.rpt

write_db $build/closed.odb

# Extraction only now, after the database is written (flow/closure_extract.tcl).
extract_parasitics -ext_model_file $rules
write_spef $build/reports/closure_after.spef
extracted_timing after after
elapsed "extraction"
