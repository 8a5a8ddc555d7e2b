set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "net_repair: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/rerouted.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
source $flow/wires.tcl
set label net_repair
source $flow/in_place.tcl

# RULE WIRES
# The detailed router, run again on the routed block, takes wires off nets with a non-default rule
# (runs/route_r9.rst), so their routes are written out here and put back after the route.
write_def $build/reports/net_repair_before.def
global_route -start_incremental

# NETS WITH VIOLATIONS
# The reroute stage's last violations lie on a few nets. Each signal net named in its violation
# list loses its wire and is routed again in place, with the nets of pins on which an earlier
# attempt stopped with DRT-1231 (flow/route_round.sh) and those of new bridges; every other net
# keeps its wire.
set touched [dict create]
set report [open $build/reports/reroute_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net_repair: net $name of the violation list not found" }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched $name 1
  }
}
close $report
# BRIDGES
# bridge_repaired_net_16 runs from the east street beside u_sram_b1's south-east corner to the table
# street, and its global route cuts the macro's north-east corner, where the router took it through
# the obstruction, also when routed again alone. A buffer in the junction of the two streets, north
# of the corner's keep-out, splits it into two routes that stay in the channels (runs/route_r11.rst).
set bridges {
  bridge_repaired_net_16 load_slew1740/A {1650 1036}
}
foreach {name load location} $bridges {
  if {![dict exists $touched $name]} continue
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_6 -net $name -load_pins [get_pins $load] -location $location \
    -buffer_name bridge_corner -net_name bridge_corner_net
  detailed_placement -max_displacement {100 50}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    dict set touched [$output getName] 1
    set box [$inst getBBox]
    puts [format "net_repair: %s at (%.2f, %.2f) um splits %s, driving %s" [$inst getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $name [$output getName]]
  }
}

unwire_listed_pins $block $::env(HCA_UNWIRED_PINS) touched
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "net_repair: [dict size $touched] nets routed again: [lrange [dict keys $touched] 0 9]"

global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $build/reports/net_repair_congestion.rpt
elapsed "global routing"

set_thread_count [expr {[info exists ::env(HCA_ROUTE_THREADS)] ? $::env(HCA_ROUTE_THREADS) : 4}]
detailed_route -output_drc $build/reports/net_repair_drc.rpt -droute_end_iter 14 -verbose 1
elapsed "detailed routing"

restore_rule_wires $block $build/reports/net_repair_before.def $touched net_repair 0
check_antennas -report_file $build/reports/net_repair_antenna.rpt

write_db $build/net_repaired.odb
