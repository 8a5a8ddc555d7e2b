set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "repair: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/detail_routed.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
file mkdir $build/reports

# REPAIRS ON THE TRIAL ROUTES
# The routing stage's detailed routes serve as a trial: their antenna ratios place the diodes and
# their extracted parasitics drive the timing and electrical repairs; then every wire is taken off
# and the reroute stage (flow/reroute.tcl) routes the repaired block from its global route, as the
# routing stage did. Repairs on a routed block that the detailed router then mends in place cost
# far more than a full route: after the 4,707 diodes of b142c0e's routes the router's first pass
# counted 33,601 violations and its tenth still 2,176 (15 to 20 minutes a pass), while the full
# route fell from 62,526 to 118 in fifteen passes; and the closure repairs touched 6,526 nets
# (91,054 violations after the first pass, 34,200 after the fifth), runs/route_r5.rst.

# Diodes: the run-time copy of the SRAM LEF gives every macro input a gate area, so nets into the
# macros are checked too. Repair aims at 70% of each ratio limit (-ratio_margin 30), as the kit's
# closing notes advise, since sign-off judges the antennas on the GDS with its own rules, and the
# final routes differ a little from the trial's. On detailed routes the repair runs one iteration
# (GRT-0121). The clock tree's non-default rules come off while the global router routes the
# diodes' nets, and go back on after: with them on, the global router stopped with GRT-0183 (heap
# underflow during 3D maze routing) in all six repairs tried on b142c0e's routes (runs/route_r5.rst).
# On b142c0e's routes the repair moved no cell but the diodes (a scratch session compared every
# instance's location before and after).
proc take_off_rules {block} {
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  puts "repair: non-default rule taken off [dict size $rules] nets for the diode repair"
  return $rules
}
proc put_back_rules {block rules} {
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "repair: net $name with a non-default rule is gone after the diode repair" }
    $net setNonDefaultRule $rule
  }
}
set cells_before [llength [$block getInsts]]
check_antennas -report_file $build/reports/repair_antennas_trial.rpt
set rules [take_off_rules $block]
repair_antennas -ratio_margin 30
put_back_rules $block $rules
puts "repair: [expr {[llength [$block getInsts]] - $cells_before}] diodes inserted on the trial routes"

# repair_antennas ignores the conb_1 padding, and with the corner keep-outs two diodes abutted a
# conb_1 and failed the placement check below (DPL-0033). Such diodes are set onto their conb_1 and
# legalized with the new cells.
set label repair
source $flow/in_place.tcl
set aside [diodes_off_padding $block]
elapsed "diodes"

# Timing and electrical repairs on the trial routes' parasitics, from the SPEF that
# flow/closure_extract.tcl wrote in a session of its own (extraction reorders the wires). Nets
# that the repairs change get placement estimates (without them the resizer falls back to
# wire-load models, EST-0027). The margins leave room for the difference between the trial's
# routes and the final ones, and for sign-off's two RC corners against the kit's one.
set setup_margin 0.1
set hold_margin 0.05
proc trial_timing {label} {
  global build
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "repair: %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew and %d capacitance violations (both corners)" \
    $label $setup $tns $hold $slews $caps]
  report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_${label}_electrical.rpt
}
estimate_parasitics -placement
read_spef -corner slow $build/reports/repair_trial.spef
read_spef -corner fast $build/reports/repair_trial.spef
trial_timing trial

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
trial_timing repaired
elapsed "timing repair"

# Legalization moves only the new and resized cells while every other cell, the diodes included,
# is locked; where that fails (DPL-0036) it runs again with the other cells free.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[lsearch -exact $aside $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
if {[catch {detailed_placement -max_displacement {600 400}} message]} {
  puts "repair: legalization with [llength $locked] cells locked failed ($message), again with them free"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_placement -max_displacement {600 400}
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "repair: $added cells added and $changed resized or moved by the timing and electrical repairs"

# Every signal wire and guide comes off: the reroute stage routes the whole block again.
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
  $net clearGuides
}
puts "repair: wires taken off $wires nets"
write_db $build/repaired.odb
elapsed "repair stage"
