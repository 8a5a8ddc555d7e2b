# ROUTES MENDED IN PLACE
# Procedures of the stages that change a routed block and route it again (flow/closure.tcl, which
# routes the whole block, and flow/antenna.tcl and eco/eco.tcl, which keep every other wire).
# Messages start with the caller's global label.

# NON-DEFAULT RULES
# The clock tree's non-default rules come off while the global router routes the diodes' nets: with
# them on, repair_antennas stopped with GRT-0183 (heap underflow in 3D maze routing) in all six
# repairs tried on b142c0e's routes, each after it had dropped the rule of trunk branches
# (GRT-0273); with them off the same repair ran through (runs/route_r5.rst).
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

# DIODES
# The run-time copy of the SRAM LEF gives every macro input a gate area, so nets into the macros
# are checked too. Repair aims at 70% of each ratio limit (-ratio_margin 30), as the kit's closing
# notes advise, and takes the wire off each net that it gives a diode. -allow_congestion keeps the
# repair's own incremental routing from writing its guides marked congested, which the detailed
# router refuses (DRT-0352, runs/route_r6.rst). Returns the nets that lost their wire.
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

# DRT-1231 ON ROUTES KEPT
# On the final routes of d2d45d5 every route that kept the other nets' wires stopped in its first
# pass with DRT-1231 (no access point) on a net that had not been touched: every time but one on the
# same reset pin of a scan flop with a reset (sdfrtp_1 RESET_B), in the same session as the repairs
# and in a session of its own alike, and once on a clock leaf buffer's output. The flow platform's
# LEF of the library draws that RESET_B as three ports (two on li1, one on met1), and 57 signal pins
# of 48 masters with more than one. Every net that reaches such a pin loses its wire and is routed
# again: so, in a scratch route of the reroute stage's diodes (765 such nets besides the diodes'
# 763), the router ran its first three passes with no stop (runs/route_r7.rst). The names of the
# nets are added to the dict in the caller's variable.
proc unwire_multi_port {block touched_name} {
  global label
  upvar $touched_name touched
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
}

# Pins on which an earlier attempt stopped with DRT-1231 (flow/route_round.sh) lose their nets'
# wires too. A pin that is not found fails the stage.
proc unwire_listed_pins {block file touched_name} {
  global label
  upvar $touched_name touched
  set f [open $file]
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
}
