# Long nets by driver and load unit, and nets past each macro row by channel, on a placed database.
set build [expr {[info exists ::env(HCA_BUILD)] ? $::env(HCA_BUILD) : "build/hca"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
set report_file [expr {[info exists ::env(CENSUS_REPORT)] ? $::env(CENSUS_REPORT) : "$build/reports/net_census.rpt"}]
set flow [file normalize [file dirname [info script]]/../flow]
set long_net 300.0
if {![file readable $database]} {
  puts "net_census: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $flow/units.tcl

# UNITS
# Repair and tree cells carry no module path, so every cell is traced again from the named ones.
set units [assign_units $block]
proc unit_of {inst} {
  global units
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return [expr {[dict exists $units $name] ? [dict get $units $name] : "other"}]
}

# MACRO ROWS AND CHANNELS
set rows {}
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  set row [expr {[string match "*u_sram_a*" $name] ? "S" : [string match "*u_sram_b*" $name] ? "M" : "N"}]
  dict set rows $row [list [$box yMin] [$box yMax]]
  if {$row eq "S"} {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 $columns]
set core [$block getCoreArea]
set channels [list \
  west_channel [list [$core xMin] [lindex $columns 0 0]] \
  street_1 [list [lindex $columns 0 1] [lindex $columns 1 0]] \
  street_2 [list [lindex $columns 1 1] [lindex $columns 2 0]] \
  east_channel [list [lindex $columns 2 1] [$core xMax]]]

proc channel_of {x} {
  global channels
  set best ""
  set best_distance 0
  foreach {name span} $channels {
    lassign $span x1 x2
    set distance [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# CENSUS
set long [dict create]
set long_count 0
set crossings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [unit_of [$iterm getInst]]
    } else {
      lappend loads [unit_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver port
    } else {
      lappend loads port
    }
  }
  if {[llength $xs] < 2} continue
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  set length [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
  if {$length > $long_net} {
    incr long_count
    foreach load [lsort -unique $loads] {
      dict incr long "$driver -> $load"
    }
  }
  dict for {row span} $rows {
    lassign $span bottom top
    if {$y1 < $bottom && $y2 > $top} {
      set xs_sorted [lsort -integer $xs]
      dict incr crossings "$row [channel_of [lindex $xs_sorted [expr {[llength $xs_sorted] / 2}]]]"
    }
  }
}

set report [open $report_file w]
puts $report "$database: $long_count signal nets longer than $long_net um (half perimeter)"
puts $report [format "%-28s %6s" "driver -> load unit" nets]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $long] {
  puts $report [format "%-28s %6d" $pair $count]
}
puts $report ""
puts $report "nets past each macro row, by the channel nearest their pins' median"
puts $report [format "%-4s %-14s %6s" row channel nets]
foreach row {S M N} {
  foreach {channel span} $channels {
    set count [expr {[dict exists $crossings "$row $channel"] ? [dict get $crossings "$row $channel"] : 0}]
    puts $report [format "%-4s %-14s %6d" $row $channel $count]
  }
}
close $report
puts [exec cat $report_file]
