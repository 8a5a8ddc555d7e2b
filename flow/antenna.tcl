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

# ANTENNA ROUND ON DETAILED ROUTES
# Each full route breaks the antenna rules on nets of its own (430 nets on the reroute stage's
# routes, 395 of them not broken on the trial's, runs/route_r6.rst), so diodes for a full route's
# violations only hold if the route that follows keeps every other net's wire. This stage is one
# such round, in an OpenROAD session of its own: diodes for what the routed database breaks, and
# the detailed router on the routed block, every other wire kept. The Makefile runs it twice, each
# on the last one's database.
#
# The procedures below are those of flow/closure.tcl with the stage's own messages; closure.tcl
# keeps its copy so that the closure stage's inputs, and with them its routes, stay as they are.
proc take_off_rules {block} {
  global label
  set rules [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
  puts "$label: non-default rule taken off [dict size $rules] nets for the diode repair"
  return $rules
}
proc put_back_rules {block rules} {
  global label
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "$label: net $name with a non-default rule is gone after the diode repair" }
    $net setNonDefaultRule $rule
  }
}
proc wired_nets {block} {
  set wired [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
  }
  return $wired
}
# Repair aims at 70% of each ratio limit (-ratio_margin 30), as the kit's closing notes advise.
# The clock tree's non-default rules come off while the global router routes the diodes' nets
# (GRT-0183 with them on, runs/route_r5.rst), and -allow_congestion keeps the repair's own
# guides from being marked congested (DRT-0352, runs/route_r6.rst).
proc diode_round {block} {
  global label
  set wired [wired_nets $block]
  set cells [llength [$block getInsts]]
  set rules [take_off_rules $block]
  repair_antennas -ratio_margin 30 -allow_congestion
  put_back_rules $block $rules
  set unwired {}
  dict for {name _} $wired {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend unwired $name }
  }
  puts "$label: [expr {[llength [$block getInsts]] - $cells}] diodes, wires taken off [llength $unwired] nets"
  return $unwired
}
# repair_antennas places its diodes without the conb_1 padding (one site each side,
# flow/setup.tcl); each diode within a site of a conb_1 is set onto it and legalized with every
# other cell locked (DPL-0033 otherwise, closure stage of d2d45d5, runs/route_r6.rst).
proc diodes_off_padding {block} {
  global label
  set site 460
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach span [dict get $rows [$box yMin]] {
      lassign $span x0 x1
      if {[$box xMax] > $x0 - $site && [$box xMin] < $x1 + $site} {
        $inst setLocation $x0 [$box yMin]
        lappend moved $inst
        break
      }
    }
  }
  puts "$label: [llength $moved] diodes within a site of a conb_1 set aside for legalization"
  return $moved
}
proc legalize_aside {block} {
  set aside [diodes_off_padding $block]
  if {![llength $aside]} return
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $aside $inst] >= 0} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {600 400}
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}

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

# DRT-1231 ON ROUTES KEPT
# On the final routes of d2d45d5 every route that kept the other nets' wires stopped in its first
# pass with DRT-1231 (no access point) on a net that had not been touched: every time but one on the
# same reset pin of a scan flop with a reset (sdfrtp_1 RESET_B), in the same session as the repairs
# and in a session of its own alike, and once on a clock leaf buffer's output. The flow platform's LEF of
# the library draws that RESET_B as three ports (two on li1, one on met1), and 57 signal pins of
# 48 masters with more than one. Every net that reaches such a pin loses its wire and is routed
# again with the diodes' nets: so, in a scratch route of the reroute stage's diodes (765 such nets
# besides the diodes' 763), the router ran its first three passes with no stop
# (runs/route_r7.rst). Any other pin that stops the router is handled by flow/antenna_round.sh.
set multi [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[llength [$mterm getMPins]] > 1} { dict lappend multi [$master getName] [$mterm getName] }
    }
  }
}
set extra 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $multi $master]} continue
  foreach term [dict get $multi $master] {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    dict set touched [$net getName] 1
    incr extra
  }
}
puts "$label: wires taken off $extra more nets that reach a pin of more than one shape"

# Pins on which an earlier attempt of this round stopped with DRT-1231 (flow/antenna_round.sh):
# their nets lose their wires too. A pin that is not found fails the round.
set f [open $::env(HCA_ANTENNA_PINS)]
foreach line [split [string trim [read $f]] "\n"] {
  if {$line eq ""} continue
  set cut [string last "/" $line]
  set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "$label: instance of pin $line not found" }
  set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "$label: pin $line or its net not found" }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set touched [$net getName] 1
  puts "$label: wire taken off [$net getName] for $line (DRT-1231 in an earlier attempt)"
}
close $f

set_thread_count $::env(HCA_ROUTE_THREADS)
detailed_route -output_drc $build/reports/antenna${round}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 14 -verbose 1
elapsed "detailed routing"
restore_rule_wires $block $build/reports/antenna${round}_routed.def $touched antenna 1
check_antennas -report_file $build/reports/antenna${round}_after.rpt
write_db $build/antenna${round}.odb
elapsed "stage"
