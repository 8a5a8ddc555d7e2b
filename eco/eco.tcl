set build $::env(HCA_BUILD)
set eco_build $::env(HCA_ECO_BUILD)
set start_db [expr {[info exists ::env(HCA_ECO_START)] ? $::env(HCA_ECO_START) : "$build/final.odb"}]
set place_only [expr {[info exists ::env(HCA_ECO_STOP)] && $::env(HCA_ECO_STOP) eq "placement"}]
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "eco: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file normalize [file dirname [info script]]/../flow]
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]

source $flow/setup.tcl
set ::clock_tree_built [expr {!$place_only}]
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
source $flow/wires.tcl
set label eco
source $flow/in_place.tcl
source $eco_build/eco_edits.tcl

# OPEN THE ROUTED DATABASE
# Fill comes out first in either case, since the locked fill leaves the new cells no room.
remove_fillers
if {!$place_only} {
  global_route -start_incremental
}

# NET TRACING
set buffer_pattern {^sky130_fd_sc_hd__(buf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$}

proc is_buffer {inst} {
  return [regexp $::buffer_pattern [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The cell pin or input port behind a net, through the buffers that repair inserted.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [list pin [$inst getName] [[$driver getMTerm] getName]] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Input pins that a net reaches through buffers.
proc readers_of {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REFERENCES
# An edit names a base net by the cell pin or port that drives it, or a new net by name.
set new_nets {}
set touched_nets {}
proc resolve {reference} {
  global block new_nets
  switch [lindex $reference 0] {
    pin {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco: no instance $name in the base database" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco: $name/$pin has no net" }
      return $net
    }
    port {
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      if {$net eq "NULL"} { error "eco: port [lindex $reference 1] has no net" }
      return $net
    }
    new {
      set name [lindex $reference 1]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    const {
      return [tie_net [lindex $reference 1]]
    }
  }
  error "eco: unknown reference $reference"
}

proc tie_net {value} {
  global block db
  set name [expr {$value ? "eco_tie_high" : "eco_tie_low"}]
  set net [$block findNet $name]
  if {$net ne "NULL"} { return $net }
  set tie [$block findInst eco_tie]
  if {$tie eq "NULL"} {
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] eco_tie]
  }
  set net [odb::dbNet_create $block $name]
  [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
  return $net
}

proc connect_pin {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
}

# TARGET PLACES
# Each new gate goes to the centre of the cells that it connects, with the new gates among them
# placed by a few rounds of averaging. A net that feeds many new gates gets a buffer of its own
# below, so its source does not pull them.
set rewired_readers {}
foreach rewire $eco_rewires {
  lassign $rewire name pin old new
  if {[lindex $new 0] eq "new"} {
    dict lappend rewired_readers [lindex $new 1] $name
  }
}
set gate_of_net {}
foreach gate $eco_gates {
  dict set gate_of_net [lindex $gate 3] [lindex $gate 0]
}
set new_loads {}
foreach gate $eco_gates {
  foreach connection [lindex $gate 4] {
    dict incr new_loads [lindex $connection 1]
  }
}
set fanout_limit 4
set anchors {}
set links {}
foreach gate $eco_gates {
  lassign $gate name master output net connections
  set points {}
  set neighbours {}
  foreach connection $connections {
    set reference [lindex $connection 1]
    if {[lindex $reference 0] eq "pin" && [dict get $new_loads $reference] <= $fanout_limit} {
      lappend points [centre [$block findInst [lindex $reference 1]]]
    } elseif {[lindex $reference 0] eq "new"} {
      lappend neighbours [dict get $gate_of_net [lindex $reference 1]]
    }
  }
  if {[dict exists $rewired_readers $net]} {
    foreach reader [dict get $rewired_readers $net] {
      lappend points [centre [$block findInst $reader]]
    }
  }
  dict set anchors $name $points
  dict set links $name $neighbours
  foreach neighbour $neighbours {
    dict lappend links $neighbour $name
  }
}
set places {}
foreach round {1 2 3 4 5 6} {
  dict for {name points} $anchors {
    foreach neighbour [dict get $links $name] {
      if {[dict exists $places $neighbour]} { lappend points [dict get $places $neighbour] }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# The centre of cells on both sides of a macro lies on the macro, so each gate goes to the
# connected cell nearest to its centre instead.
dict for {name place} $places {
  set points [dict get $anchors $name]
  if {![llength $points]} continue
  lassign $place x y
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $point]
    }
  }
  dict set places $name [lindex $best 1]
}

# SPARE CELLS
# A gate takes the nearest free spare that can do its function within reach, so that the edit
# changes wiring rather than placement. and2b and or2b are built from a mux2 with one input tied.
set spare_reach [ord::microns_to_dbu [expr {[info exists ::env(HCA_ECO_SPARE_REACH)] ? $::env(HCA_ECO_SPARE_REACH) : 150}]]
set realizations {
  nand2 {{nand2 {}}} nor2 {{nor2 {}}} inv {{inv {}}} clkinv {{inv {}}} and2 {{and2 {}}} or2 {{or2 {}}}
  a21oi {{a21oi {}}} o21ai {{o21ai {}}} mux2 {{mux2 {}}} xor2 {{xor2 {}}}
  and2b {{mux2 {A0 B A1 low S A_N}}}
  or2b {{mux2 {A0 high A1 A S B_N}}}
}
set free_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+_[0-9]+$} [$inst getName] -> cluster function]} continue
  if {[[$inst getMaster] isSequential] || $function eq "tie"} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] ne "NULL"} continue
  dict lappend free_spares $function [list $inst $cluster]
}
puts "eco: [llength [concat {*}[dict values $free_spares]]] free spare gates"

proc function_of {master} {
  regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ ""} $master] "" function
  return $function
}

proc nearest_spare {function place} {
  global free_spares realizations spare_reach
  if {![dict exists $realizations $function] || $place eq ""} { return "" }
  set best ""
  foreach realization [dict get $realizations $function] {
    lassign $realization spare_function pins
    if {![dict exists $free_spares $spare_function]} continue
    foreach entry [dict get $free_spares $spare_function] {
      lassign [centre [lindex $entry 0]] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$distance <= $spare_reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $entry $spare_function $pins]
      }
    }
  }
  if {$best ne ""} {
    lassign $best distance entry spare_function
    set remaining {}
    foreach other [dict get $free_spares $spare_function] {
      if {$other ne $entry} { lappend remaining $other }
    }
    dict set free_spares $spare_function $remaining
  }
  return $best
}

# NEW GATES
set added_cells {}
set used_spares {}
foreach gate $eco_gates {
  lassign $gate name master output net_name connections
  set place [expr {[dict exists $places $name] ? [dict get $places $name] : ""}]
  set spare [nearest_spare [function_of $master] $place]
  set pins {}
  foreach connection $connections {
    dict set pins [lindex $connection 0] [resolve [lindex $connection 1]]
  }
  set output_net [resolve [list new $net_name]]
  if {$spare ne ""} {
    lassign $spare distance entry spare_function pin_map
    lassign $entry inst cluster
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        connect_pin $iterm $output_net
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set source [expr {[dict exists $pin_map $pin] ? [dict get $pin_map $pin] : $pin}]
      if {$source in {low high}} {
        set net [$block findNet spare_${cluster}_$source]
      } else {
        set net [dict get $pins $source]
      }
      set old [$iterm getNet]
      if {$old ne "NULL" && $old ne $net} {
        $old setDoNotTouch 0
        connect_pin $iterm $net
        $old setDoNotTouch 1
      } elseif {$old eq "NULL"} {
        connect_pin $iterm $net
      }
    }
    lappend used_spares [$inst getName]
    puts [format "eco: %s on %s (%s), %.1f um from its target" $name [$inst getName] $spare_function [ord::dbu_to_microns $distance]]
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    connect_pin [$inst findITerm $pin] $net
  }
  connect_pin [$inst findITerm $output] $output_net
  if {$place eq ""} {
    error "eco: $name connects no placed cell"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added_cells $name
}
set tie [$block findInst eco_tie]
if {$tie ne "NULL"} {
  $tie setLocation {*}[centre [[[lindex [[$block findNet eco_tie_low] getITerms] 0] getInst]]]
  $tie setPlacementStatus PLACED
  lappend added_cells eco_tie
}
elapsed "new gates"

# BUFFERS
# Nothing repairs the new wiring, so a buffer beside the driver takes the new loads where a base
# net feeds more than a few new gates, and takes all loads where a new gate or spare drives a
# long net. The driver then sees one small load.
proc add_buffer {driver loads reason} {
  global block db added_cells places buffers
  lassign [centre [$driver getInst]] x y
  set name eco_buffer_[incr buffers]
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_6] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  connect_pin [$buffer findITerm A] [$driver getNet]
  connect_pin [$buffer findITerm X] $output_net
  foreach iterm $loads {
    connect_pin $iterm $output_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added_cells $name
  dict set places $name [list $x $y]
  puts "eco: $name drives [llength $loads] loads of [[$driver getNet] getName], $reason"
}

proc place_of {inst} {
  global places
  return [expr {[dict exists $places [$inst getName]] ? [dict get $places [$inst getName]] : [centre $inst]}]
}

set buffers 0
set new_drivers [concat $added_cells $used_spares]
dict for {reference count} $new_loads {
  if {[lindex $reference 0] ne "pin" || $count <= $fanout_limit} continue
  set driver [[$block findInst [lindex $reference 1]] findITerm [lindex $reference 2]]
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $added_cells || [$inst getName] in $used_spares} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $fanout_limit} {
    add_buffer $driver $loads "from a high fanout"
  }
}
set long_net [ord::microns_to_dbu 300.0]
foreach name $new_drivers {
  set inst [$block findInst $name]
  foreach driver [$inst getITerms] {
    if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
    lassign [place_of $inst] x1 y1
    lassign [list $x1 $y1] x2 y2
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
      if {$iterm eq $driver} continue
      lappend loads $iterm
      lassign [place_of [$iterm getInst]] x y
      set x1 [expr {min($x1, $x)}]
      set y1 [expr {min($y1, $y)}]
      set x2 [expr {max($x2, $x)}]
      set y2 [expr {max($y2, $y)}]
    }
    if {[llength $loads] && ($x2 - $x1) + ($y2 - $y1) > $long_net} {
      add_buffer $driver $loads [format "over %.0f um" [ord::dbu_to_microns [expr {($x2 - $x1) + ($y2 - $y1)}]]]
    }
  }
}

# REWIRING
# Timing repair may have swapped the pins of a gate or cloned it, so a pin is found by the source
# that it reads, and a clone with the same inputs as a rewired gate takes the same edits. Clones
# are found before any pin changes.
proc reads_from {iterm reference} {
  return [expr {[$iterm getNet] ne "NULL" && [source_of [$iterm getNet]] eq $reference}]
}

proc input_sources {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources [source_of [$iterm getNet]]
    }
  }
  return [lsort $sources]
}

set twins {}
foreach rewire $eco_rewires {
  lassign $rewire name pin old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name in the base database" }
  if {[dict exists $twins $name] || [[$inst getMaster] isSequential]} continue
  set sources [input_sources $inst]
  set found {}
  foreach reader [readers_of [resolve [lrange $old 0 end]]] {
    set twin [$reader getInst]
    if {$twin ne $inst && $twin ni $found && [$twin getMaster] eq [$inst getMaster] && [input_sources $twin] eq $sources} {
      lappend found $twin
    }
  }
  dict set twins $name $found
}

set rewired {}
set twins_used {}
foreach rewire $eco_rewires {
  lassign $rewire name pin old new
  set old [lrange $old 0 end]
  set net [resolve $new]
  set inst [$block findInst $name]
  set copies [expr {[dict exists $twins $name] ? [dict get $twins $name] : {}}]
  foreach target [concat [list $inst] $copies] {
    set iterm [$target findITerm $pin]
    if {![reads_from $iterm $old]} {
      set iterm ""
      foreach other [$target getITerms] {
        if {[$other isInputSignal] && ![dict exists $rewired [$target getName]/[[$other getMTerm] getName]] && [reads_from $other $old]} {
          set iterm $other
          break
        }
      }
      if {$iterm eq ""} { error "eco: [$target getName] reads $old on no pin" }
    }
    dict set rewired [$target getName]/[[$iterm getMTerm] getName] 1
    connect_pin $iterm $net
    if {$target ne $inst} {
      dict set twins_used [$target getName] $name
    }
  }
}
puts "eco: [dict size $rewired] pins rewired, on [dict size $twins_used] clones made by repair among them"
elapsed "rewiring"

# SWEEP
# Gates and buffers that drive nothing after the edit are removed, back to the registers.
set removed_cells {}
set pending [dict keys $touched_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  if {$loads} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
  if {[string match "spare_*" [$inst getName]]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  dict unset touched_nets $name
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set touched_nets [$input getName] 1
    lappend pending [$input getName]
  }
}
puts "eco: [llength $removed_cells] cells swept: [lsort $removed_cells]"
foreach name $eco_swept {
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name drives nothing in the edited netlist, yet is still in the database"
  }
}
global_connect

# REPAIR
# Slew, capacitance, fanout and then setup are repaired on the ECO's own nets only. For each call
# every other net and every base cell that does not read the nets under repair is set dont_touch,
# and flags that were set before, such as those of the free spares, stay. The readers must stay
# free, because the resizer stops (RSZ-3006) rather than buffer in front of a dont_touch load,
# and a free base cell must drive none of the nets, since the resizer sizes their drivers.
set base_cells {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added_cells} { dict set base_cells [$inst getName] [[$inst getMaster] getName] }
}

set eco_nets {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco_nets $name $net }
}
foreach name [concat $added_cells $used_spares] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set eco_nets [$net getName] $net }
  }
}

proc repair_nets {nets command} {
  global block base_cells
  set free {}
  foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} { dict set free [[$iterm getInst] getName] 1 }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && [$net getName] ni $nets} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [dict exists $base_cells [$inst getName]] && ![dict exists $free [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  estimate_parasitics -placement
  {*}$command
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc eco_readers {nets} {
  set sources {}
  foreach net [dict values $nets] {
    foreach iterm [readers_of $net] {
      dict set sources [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [source_of [$iterm getNet]]
    }
  }
  return $sources
}
set readers_before [eco_readers $eco_nets]

# The incremental router detours the new nets through the overflowing base, by two to ten times
# their length on global routes (the unbuffered class_next[76] branch took 4.2 mm of wire for
# 1 mm of distance). Design repair therefore sees every wire three times as long as placed, and
# splits ECO nets every 300 um with a 20% margin. Each call takes the nets that it can: none of
# its base cells may both drive and read them. A net that its own base driver reads is skipped
# and named in the log.
set wire_resistance [est::wire_signal_resistance [sta::cmd_scene]]
set wire_capacitance [est::wire_signal_capacitance [sta::cmd_scene]]
# The estimator gives ohm/m and F/m, and set_wire_rc takes kohm/um and pF/um.
set_wire_rc -signal -resistance [expr {3 * $wire_resistance * 1e-9}] -capacitance [expr {3 * $wire_capacitance * 1e6}]
set pending [dict keys $eco_nets]
while {[llength $pending]} {
  set batch {}
  set later {}
  set drives {}
  set reads {}
  foreach name $pending {
    set net [dict get $eco_nets $name]
    set driver [net_driver $net]
    set driver [expr {$driver ne "" && [dict exists $base_cells [[$driver getInst] getName]] ? [[$driver getInst] getName] : ""}]
    set readers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [dict exists $base_cells [[$iterm getInst] getName]]} {
        lappend readers [[$iterm getInst] getName]
      }
    }
    if {$driver ne "" && $driver in $readers} {
      puts "eco: $name is read by its own driver, so it is not repaired"
      continue
    }
    set clash [expr {$driver ne "" && [dict exists $reads $driver]}]
    foreach reader $readers {
      if {[dict exists $drives $reader]} { set clash 1 }
    }
    if {$clash} {
      lappend later $name
      continue
    }
    lappend batch $name
    if {$driver ne ""} { dict set drives $driver 1 }
    foreach reader $readers { dict set reads $reader 1 }
  }
  puts "eco: repairing [llength $batch] ECO nets"
  repair_nets $batch {repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20}
  set pending $later
}
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Timing repair sizes cells on dont_touch nets as well, so it gets only the nets that new cells
# alone read, with every base cell held.
set timing_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} continue
  foreach driver [$inst getITerms] {
    if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} continue
    set new_readers 1
    foreach iterm [[$driver getNet] getITerms] {
      if {[$iterm isInputSignal] && [dict exists $base_cells [[$iterm getInst] getName]]} { set new_readers 0 }
    }
    if {$new_readers} { lappend timing_nets [[$driver getNet] getName] }
  }
}
# Buffer removal, pin swaps and cloning stay off, so that the cells listed so far and the pins
# checked below keep their names.
repair_nets $timing_nets {repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100}

set repair_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] || [$inst getName] in $added_cells} continue
  lappend added_cells [$inst getName]
  dict set places [$inst getName] [$inst getLocation]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched_nets [[$iterm getNet] getName] 1
    }
  }
  incr repair_buffers
}
puts "eco: repair added $repair_buffers cells"

# Every base cell keeps its size, and each pin that the ECO's nets reach still reads the same source.
dict for {name master} $base_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: repair removed the base cell $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: repair resized the base cell $name" }
}
dict for {pin source} $readers_before {
  regexp {^(.*)/([^/]+)$} $pin -> name terminal
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: repair removed $name" }
  set net [[$inst findITerm $terminal] getNet]
  if {$net eq "NULL" || [source_of $net] ne $source} {
    error "eco: after repair $pin reads [expr {$net eq "NULL" ? "nothing" : [source_of $net]}] instead of $source"
  }
}
elapsed "repair"

# LEGALIZATION
# Only the new cells move: every other placed cell is locked, and regions are taken down around
# the detailed placer as in the placement stage, with the new cells joining the region that they
# land in.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set saved_regions {}
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  set box [lindex [$region getBoundaries] 0]
  lappend saved_regions [list [$region getName] [$region getRegionType] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
  odb::dbRegion_destroy $region
}
detailed_placement -max_displacement {600 400}

# No base cell moves to make room: a new cell that finds room only far from its target stays
# where the detailed placer put it, though the repair round buffered its nets for the target.
# So the frozen base differs from the ECO database by the added and removed cells alone, whatever
# the base's placement is. Moving base cells aside, as tried at commit 5a1706a, moved different
# cells on every base, one of them a register by 50.5 um (runs/route_r2b.rst).
set moved_cells {}
check_placement -verbose
foreach entry $saved_regions {
  lassign $entry name type box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  foreach name $added_cells {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2 && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
elapsed "legalization"

# CHANGE REPORT
foreach name $added_cells {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set distance [expr {[dict exists $places $name] ? abs($x - [lindex [dict get $places $name] 0]) + abs($y - [lindex [dict get $places $name] 1]) : 0}]
  puts [format "eco: added %s %s at (%.2f, %.2f) um, %.1f um from its target" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $distance]]
}
foreach name $moved_cells {
  puts "eco: moved $name"
}
puts "eco: [llength $added_cells] cells added, [llength $used_spares] spare gates used, [llength $removed_cells] cells removed, [llength $moved_cells] cells moved"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

if {$place_only} {
  write_db $eco_build/eco_placed.odb
  write_verilog $eco_build/eco_placed.v
  puts "eco: stopped after legalization, as HCA_ECO_STOP asks"
  exit
}

# ROUTING OF THE CHANGED NETS
# Each net whose pins changed loses its wiring and is routed again from new guides, with the nets
# of pins on which an earlier attempt stopped with DRT-1231 (eco/eco.mk runs this script through
# flow/route_round.sh). The other nets keep theirs.
unwire_listed_pins $block $::env(HCA_UNWIRED_PINS) touched_nets
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The base block overflows global routing, so the incremental router takes the base flow's
# settings. With its default 50 rounds of rip-up it was still in maze routing after 47 minutes.
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $eco_build/reports/eco_congestion.rpt
elapsed "global routing"

set_thread_count [expr {[info exists ::env(HCA_ROUTE_THREADS)] ? $::env(HCA_ROUTE_THREADS) : 4}]
# The base flow's fifteen detailed passes.
detailed_route -output_drc $eco_build/reports/eco_route_drc.rpt -droute_end_iter 14 -verbose 1
elapsed "detailed routing"

# BASE WIRES OF THE CLOCK TRUNK
# The ECO touches no net with a non-default rule, so each gets its wire from the base DEF again
# (flow/wires.tcl).
restore_rule_wires $block $build/final.def $touched_nets eco 0

# ANTENNAS
# The ECO puts in no diodes: a diode round on routed nets takes a route of its own
# (flow/antenna.tcl), and sign-off's antenna check judges the ECO's nets.
check_antennas -report_file $eco_build/reports/eco_antenna.rpt

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v
