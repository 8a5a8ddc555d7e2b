set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "antenna: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/rerouted.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
file mkdir $build/reports

# ANTENNAS
# The diodes that the trial routes called for are in place before the final route
# (flow/repair.tcl); this stage repairs what the final routes still break, up to two rounds,
# each followed by the routing stage's fifteen router passes. Repair aims at 70% of each ratio
# limit (-ratio_margin 30), as the kit's closing notes advise, since sign-off judges the antennas
# on the GDS with its own rules. On detailed routes the repair runs one iteration (GRT-0121).
# The clock tree's non-default rules come off while the global router routes the diodes' nets,
# and go back on before detailed routing. With them on, the global router stopped with GRT-0183
# (heap underflow during 3D maze routing) in all six repairs tried on b142c0e's routes, each after
# it had dropped the rule of trunk branches (GRT-0273); with them off, the same repair ran through
# (runs/route_r5.rst).
proc take_off_rules {block} {
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  puts "antenna: non-default rule taken off [dict size $rules] nets for the repair"
  return $rules
}
proc put_back_rules {block rules} {
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "antenna: net $name with a non-default rule is gone after the repair" }
    $net setNonDefaultRule $rule
  }
}

set_thread_count $::env(HCA_ROUTE_THREADS)
check_antennas -report_file $build/reports/antenna_before.rpt
set rounds 0
while {[check_antennas] && $rounds < 2} {
  set rules [take_off_rules $block]
  repair_antennas -ratio_margin 30
  put_back_rules $block $rules
  detailed_route -output_drc $build/reports/antenna_drc_$rounds.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
  incr rounds
  elapsed "antenna round $rounds"
  write_db $build/antenna_round_$rounds.odb
}
check_antennas -report_file $build/reports/route_antennas.rpt
write_db $build/routed.odb
