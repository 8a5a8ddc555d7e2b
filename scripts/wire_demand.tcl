set flow [file dirname [file normalize [info script]]]/../flow
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set report_file $::env(CONGESTION_REPORT)

# MACRO ROWS, COLUMNS AND THE CHANNELS BETWEEN THEM
set core [$block getCoreArea]
set columns {}
set rows {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set macro_pins [string map {\\ ""} [[$iterm getNet] getName]] 1 }
  }
}
if {![llength $columns]} {
  error "wire_demand: no macro in $::env(CHECK_DB)"
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]
set streets {}
set edge [$core xMin]
foreach column $columns {
  lappend streets [list $edge [lindex $column 0]]
  set edge [lindex $column 1]
}
lappend streets [list $edge [$core xMax]]
set bands {}
set edge [$core yMin]
foreach row $rows {
  lappend bands [list $edge [lindex $row 0]]
  set edge [lindex $row 1]
}
lappend bands [list $edge [$core yMax]]

proc gap_to {low high intervals} {
  set best -1
  foreach interval $intervals {
    lassign $interval a b
    if {$b >= $low && $a <= $high} { return 0 }
    set distance [expr {$a > $high ? $a - $high : $low - $b}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# NET CENSUS
# A net needs a detour when its box spans a macro row with no street inside its x range, or a
# macro column with no band inside its y range. Clock nets are those that reach a clock pin, and
# enable nets those that reach a clock gate's GATE pin.
set wire [dict create signal_x 0 signal_y 0 clock 0 enable 0 detour 0]
set detoured 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  set clock 0
  set enable 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    lappend xs $x
    lappend ys $y
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} { set clock 1 }
    if {[$mterm getName] eq "GATE" && [string match "*lclkp*" [[[$iterm getInst] getMaster] getName]]} { set enable 1 }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x0 [lindex $xs 0]
  set x1 [lindex $xs end]
  set y0 [lindex $ys 0]
  set y1 [lindex $ys end]
  if {$clock} {
    dict incr wire clock [expr {$x1 - $x0 + $y1 - $y0}]
    continue
  }
  dict incr wire signal_x [expr {$x1 - $x0}]
  dict incr wire signal_y [expr {$y1 - $y0}]
  if {$enable} { dict incr wire enable [expr {$x1 - $x0 + $y1 - $y0}] }
  set detour 0
  foreach row $rows {
    if {$y0 < [lindex $row 0] && $y1 > [lindex $row 1]} {
      set detour [expr {2 * [gap_to $x0 $x1 $streets]}]
      break
    }
  }
  foreach column $columns {
    if {$x0 < [lindex $column 0] && $x1 > [lindex $column 1]} {
      set detour [expr {$detour + 2 * [gap_to $y0 $y1 $bands]}]
      break
    }
  }
  if {$detour > 0} {
    incr detoured
    dict incr wire detour $detour
  }
}
proc metres {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits] / 1e6}]
}
puts [format "wire_demand: half-perimeter of signal nets %.3f m in x and %.3f m in y, clock nets %.3f m, clock-gate enable nets %.3f m" \
  [metres [dict get $wire signal_x]] [metres [dict get $wire signal_y]] [metres [dict get $wire clock]] [metres [dict get $wire enable]]]
puts [format "wire_demand: %d signal nets need a detour around a macro, %.3f m in all" $detoured [metres [dict get $wire detour]]]

# SHORTEST ROUTES
# With unlimited capacity and no rip-up every net keeps its shortest pattern route. Some of those
# still cross a macro, so the length is a lower bound of what routing needs.
source $flow/routing_layers.tcl
global_route -allow_congestion -infinite_cap -congestion_iterations 0 -skip_large_fanout_nets 100 -verbose
puts "wire_demand: shortest routes above"

# ROUTES WITHIN CAPACITY
# The routing stage's settings (ten rounds). Nets of over 100 pins, which after fanout.tcl are only
# the clock nets that the tree stage replaces, are left out here and above, as in the placement
# report (flow/reports.tcl). Every net in a gcell without capacity (over a macro) is counted,
# with those that reach an SRAM pin apart.
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 100 -congestion_report_file $report_file -verbose
puts "wire_demand: routes within capacity above"
set over_macros {}
set incidences 0
set report [open $report_file]
set sources {}
while {[gets $report line] >= 0} {
  if {[regexp {^\s*srcs: (.*)$} $line -> list]} {
    set sources $list
  } elseif {[regexp {capacity:0 usage} $line]} {
    foreach source $sources {
      dict incr over_macros [string map {net: "" \\ ""} $source]
      incr incidences
    }
  }
}
close $report
set sram_nets 0
dict for {name count} $over_macros {
  if {[dict exists $macro_pins $name]} { incr sram_nets }
}
puts [format "wire_demand: %d nets in %d gcell passages without capacity, %d of them on an SRAM pin (report of %s)" \
  [dict size $over_macros] $incidences $sram_nets $report_file]
