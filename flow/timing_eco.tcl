set build $::env(HCA_BUILD)
set input $::env(HCA_TIMING_INPUT)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "timing ECO: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/$input
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
source $flow/wires.tcl
file mkdir $build/reports
set label "timing ECO"
source $flow/in_place.tcl

# TIMING ECO ON THE ROUTED DATABASE
# The last setup, hold, slew and capacitance repairs, on parasitics extracted from the routed block
# in a session of its own (flow/closure_extract.tcl), as an ECO round in the form of the kit's
# closing notes: incremental global routing open, repairs, legalization of the new and resized
# cells alone, the changed nets unwired and routed in place with every other wire kept. The
# repair stage (flow/repair.tcl) repairs on the trial routes' parasitics, and the full route
# after it moves timing again. The kit's extraction rules hold one RC corner, and sign-off
# extracts the slow corner with maximum and the fast one with minimum RC, so the repairs keep
# margins for the difference.
set setup_margin 0.1
set hold_margin 0.05
set spef $build/reports/timing_eco_before.spef

proc extracted_timing {label} {
  global build
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "timing ECO: %s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
    $label $setup $tns $hold $slews $caps]
}

# Nets that the repairs change get placement estimates; every other net keeps its extracted
# parasitics.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
extracted_timing "before (extracted)"
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/timing_eco_before.rpt

# CLOCK TRUNK WIRES
# The nets with a non-default rule (the clock trunk, 31 nets) take their wires from the reroute
# stage's routes, as the first antenna round wrote them at its start (HCA_RULE_WIRES_DEF): that
# round's router leaves 19 of them open or partly routed (clk_core_root and trunk branches;
# sign-off's parasitics check in a scratch run on its routes, runs/route_r9.rst), since it puts
# back only the wire of the net that reaches a port. That round gave seven of them ten diodes,
# which these wires do not reach, so those seven stay partly routed in this stage's output
# (runs/route_r9.rst). The DEF written here then holds every such wire as routed, for the end of
# the stage.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  rebuild_wire $net [def_net_route $::env(HCA_RULE_WIRES_DEF) [$net getName]]
  incr ruled
}
puts "timing ECO: wires of $ruled nets with a non-default rule put back from $::env(HCA_RULE_WIRES_DEF)"
write_def $build/reports/timing_eco_routed.def

# REPAIRS
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Pin swaps, cloning and buffer removal stay off: with them the resizer's first move stopped in
# the incremental global router on detailed routes (GRT-0703, runs/route_r4.rst).
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
extracted_timing "after repair (changed nets estimated)"
elapsed "repair"

# Only the new and resized cells move; every other cell is locked while the detailed placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {600 400}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
puts "timing ECO: [llength $changed] cells added, resized or moved"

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
set ruled 0
foreach name [dict keys $touched] {
  if {[[$block findNet $name] getNonDefaultRule] ne "NULL"} { incr ruled }
}
puts "timing ECO: [dict size $touched] nets routed again for the repairs, $ruled of them with a non-default rule"
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $build/reports/timing_eco_congestion.rpt
elapsed "global routing"

# WIRES OVER THE CHANGED CELLS
# Routed in place, the closure stage stopped with DRT-1231 (no access point) on pins of the cells
# that its repairs had added or resized, where other nets' wires were kept over them (3, 7, 1 and
# 9 pins in four attempts on the trial routes of 12567c6, runs/route_r8.rst). Every net with a
# wire or via on li1, met1 or met2 within half a micron of a changed cell loses its wire too, and
# is routed again on its guides, apart from the nets with a non-default rule (the clock trunk),
# which keep their wires: in the stage's first run, which did not spare them, the router's fourth
# pass left 14 of them open and stopped with DRT-0206 (checkConnectivity, runs/route_r9.rst).
proc unwire_over_cells {block cells touched_name} {
  global label
  upvar $touched_name touched
  set bin [ord::microns_to_dbu 10]
  set margin [ord::microns_to_dbu 0.5]
  set boxes [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend boxes $bx,$by [list $x1 $y1 $x2 $y2]
      }
    }
  }
  set itr [odb::new_dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set count 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $itr begin $wire
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $pshape]} {
        if {[[$pshape cget -layer] getName] ni {li1 met1 met2}} continue
        set s [$pshape cget -shape]
        set sx1 [$s xMin]
        set sy1 [$s yMin]
        set sx2 [$s xMax]
        set sy2 [$s yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $boxes $bx,$by]} continue
            foreach box [dict get $boxes $bx,$by] {
              lassign $box x1 y1 x2 y2
              if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy $wire
      dict set touched [$net getName] 1
      incr count
    }
  }
  odb::delete_dbWirePathItr $itr
  puts "$label: wires taken off $count nets over the [llength $cells] changed cells"
}
unwire_over_cells $block $changed touched

# The nets of multi-port pins and of pins on which an earlier attempt stopped are routed again
# as well (flow/in_place.tcl, flow/route_round.sh). The routing stage's fifteen passes.
unwire_multi_port $block touched
unwire_listed_pins $block $::env(HCA_UNWIRED_PINS) touched
set_thread_count $::env(HCA_ROUTE_THREADS)
detailed_route -output_drc $build/reports/timing_eco_drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
elapsed "detailed routing"
# Every net with a non-default rule that the stage did not route again gets its wire back, since
# the detailed router, run again on a routed block, leaves such nets open.
restore_rule_wires $block $build/reports/timing_eco_routed.def $touched "timing ECO" 0
check_antennas -report_file $build/reports/timing_eco_antennas.rpt
write_db $build/timing_eco.odb
elapsed "stage"
