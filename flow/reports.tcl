# Sourced after placement with the design, the SDC and the wire model loaded, and the proc elapsed.
# Writes build/hca/reports/STAGE_*.rpt, STAGE from report_stage.
set report_block [ord::get_db_block]
set report_dbu [$report_block getDefUnits]
set report_folder $::env(HCA_BUILD)/reports
file mkdir $report_folder
if {![info exists report_stage]} {
  set report_stage place
}

proc microns {value} {
  global report_dbu
  return [expr {double($value) / $report_dbu}]
}

# ZONES
# The channels of the floorplan (flow/zones.tcl), and whatever lies over a macro as one more.
set zones {}
foreach {name box} [zone_plan $report_block] {
  lappend zones $name [lmap value $box {microns $value}]
}

proc overlap {a1 a2 b1 b2} {
  return [expr {max(0.0, min($a2, $b2) - max($a1, $b1))}]
}

proc zone_at {zones x y} {
  foreach {name box} $zones {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return $name
    }
  }
  return macro
}

# CELL DENSITY
# Cell area over row area, taps and fill included, by the zone that holds each cell's centre.
set row_area {}
set cell_area {}
set cell_count {}
foreach {name box} $zones {
  dict set row_area $name 0.0
  dict set cell_area $name 0.0
  dict set cell_count $name 0
}
foreach row [$report_block getRows] {
  set box [$row getBBox]
  foreach {name zone} $zones {
    lassign $zone x1 y1 x2 y2
    set area [expr {[overlap $x1 $x2 [microns [$box xMin]] [microns [$box xMax]]] * [overlap $y1 $y2 [microns [$box yMin]] [microns [$box yMax]]]}]
    dict set row_area $name [expr {[dict get $row_area $name] + $area}]
  }
}
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set name [zone_at $zones [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {$name eq "macro"} continue
  dict set cell_area $name [expr {[dict get $cell_area $name] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr cell_count $name
}

# ROUTING CONGESTION
# Global routing with the adjustments of the routing stage. Each overflowing gcell of the
# congestion report is counted in the zone that holds its centre.
source $flow/routing_layers.tcl
set congestion_file $report_folder/${report_stage}_congestion.rpt
# Ten rounds of rip-up serve for the estimate, since an overflowing design routes for much longer.
# Nets of over 100 pins are left out: after fanout.tcl only clock nets have that many, and the tree
# stage replaces them. Routed as single Steiner trees across the block they added demand that no
# later stage has, and on trial c3's placement global routing stopped on them (GRT-0229, an edge
# usage of 65535 at a macro's lower edge) and ran when they were left out (runs/floorplan_r3.rst).
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 100 \
  -congestion_report_file $congestion_file
set overflow_cells {}
set overflow_sum {}
set overflow_file [open $congestion_file]
set overflow 0
while {[gets $overflow_file line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> overflow]} continue
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    set name [zone_at $zones [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    dict incr overflow_cells $name
    dict incr overflow_sum $name $overflow
  }
}
close $overflow_file
elapsed "global routing"

set report [open $report_folder/${report_stage}_zones.rpt w]
puts $report [format "%-18s %30s %10s %10s %7s %8s %9s %9s" zone "box (um)" "row um2" "cell um2" cells density "of gcells" overflow]
foreach {name box} [concat $zones {macro {}}] {
  set rows_here [expr {[dict exists $row_area $name] ? [dict get $row_area $name] : 0.0}]
  set cells_here [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
  puts $report [format "%-18s %30s %10.0f %10.0f %7d %7.1f%% %9d %9d" $name [lmap value $box {format %.0f $value}] \
    $rows_here $cells_here [expr {[dict exists $cell_count $name] ? [dict get $cell_count $name] : 0}] \
    [expr {$rows_here > 0 ? 100.0 * $cells_here / $rows_here : 0.0}] \
    [expr {[dict exists $overflow_cells $name] ? [dict get $overflow_cells $name] : 0}] \
    [expr {[dict exists $overflow_sum $name] ? [dict get $overflow_sum $name] : 0}]]
}
close $report

# SRAM PINS
# Each input pin but the clocks, which the tree will drive: its driver, the distance from the
# driver's pin to the macro pin, and the slew at the slow corner on placement parasitics.
estimate_parasitics -placement
set report [open $report_folder/${report_stage}_sram_pins.rpt w]
puts $report [format "%-40s %-12s %-40s %8s %8s" macro pin driver "um" "slew ns"]
set summary {}
foreach inst [$report_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set worst_slew 0.0
  set worst_distance 0.0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[$mterm getName] in {clk0 clk1}} continue
    set driver "none"
    set distance 0.0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver "[[$other getInst] getName]/[[$other getMTerm] getName]"
        lassign [$other getAvgXY] found dx dy
        lassign [$iterm getAvgXY] found px py
        set distance [microns [expr {abs($dx - $px) + abs($dy - $py)}]]
      }
    }
    set slew [get_property [get_pins "[$inst getName]/[$mterm getName]"] slew_max]
    set slew [expr {$slew eq "" ? 0.0 : $slew}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    set worst_distance [expr {max($worst_distance, $distance)}]
    puts $report [format "%-40s %-12s %-40s %8.1f %8.3f" [$inst getName] [$mterm getName] $driver $distance $slew]
  }
  lappend summary [list [$inst getName] $worst_distance $worst_slew]
}
close $report
set report [open $report_folder/${report_stage}_sram_summary.rpt w]
puts $report [format "%-40s %16s %14s" macro "farthest driver" "worst slew"]
foreach line [lsort -index 0 $summary] {
  puts $report [format "%-40s %13.1f um %11.3f ns" {*}$line]
}
close $report

# CLOCK SINKS
# The Manhattan length from clk_core to its farthest sink, which sets the trunk of the tree.
proc clock_sinks {block port} {
  set sinks {}
  set pending [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}
set pin_box [[lindex [[$report_block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set sinks [clock_sinks $report_block clk_core]
set report [open $report_folder/${report_stage}_clock_root.rpt w]
puts $report [format "clk_core pin at (%.1f, %.1f) um, %d sinks" $pin_x $pin_y [llength $sinks]]
set farthest 0.0
set far_sink ""
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found sx sy
  set length [expr {abs([microns $sx] - $pin_x) + abs([microns $sy] - $pin_y)}]
  if {$length > $farthest} {
    set farthest $length
    set far_sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
puts $report [format "farthest sink %.0f um from the pin (%s)" $farthest $far_sink]
close $report

# TIMING AND AREA
set report [open $report_folder/${report_stage}_timing.rpt w]
foreach clock {clk_core hclk} {
  set paths [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_group $clock -group_path_count 1] 0]
  puts $report [format "%-8s setup WNS %.3f ns, TNS %.3f ns, %d failing endpoints (slow corner, ideal clocks)" \
    $clock [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}] $total [llength $paths]]
}
set cells 0.0
set macros 0.0
foreach inst [$report_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [$report_block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $report [format "standard cells %.0f um2 over core less macros %.0f um2: %.1f%%" \
  $cells [expr {$core_area - $macros}] [expr {100.0 * $cells / ($core_area - $macros)}]]
close $report
report_checks -path_delay max -group_path_count 5 -format end > $report_folder/${report_stage}_setup_ends.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $report_folder/${report_stage}_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_folder/${report_stage}_electrical.rpt

foreach name {zones sram_summary clock_root timing} {
  puts [string trimright [exec cat $report_folder/${report_stage}_$name.rpt]]
}
