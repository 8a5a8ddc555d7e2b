# Holds the placed database to the floorplan and scan targets. Exits 1 on any failure.
set build [expr {[info exists ::env(HCA_BUILD)] ? $::env(HCA_BUILD) : "build/hca"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set failures 0

# LISTED MISSES
# A check with a row of its own in the pending list is printed as a miss and not counted, and a
# listed check that passes fails, so that the row goes with the miss.
set listed {}
if {![file readable $pending_file]} {
  puts "check_floorplan: cannot read $pending_file"
  exit 1
}
set pending [open $pending_file]
while {[gets $pending line] >= 0} {
  switch [lindex [split [string trim $line]] 0] {
    starting_utilization { dict set listed utilization 1 }
  }
}
close $pending

proc check {name ok detail} {
  global failures listed
  set verdict [expr {$ok ? "ok" : "FAIL"}]
  if {[dict exists $listed $name]} {
    set verdict [expr {$ok ? "FAIL" : "MISS"}]
    set detail "$detail, [expr {$ok ? "passes but is listed" : "listed"}] in the pending list"
  }
  puts [format "%-4s %-28s %s" $verdict $name $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc cell_and_macro_area {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![string match "*tapvpwrvgnd*" [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# STARTING UTILIZATION
# Synthesized cell area, taps aside, over the core less the macros, from the floorplan database.
# The outline is rounded to whole rows and sites, which moves the figure by well under 0.5 points.
read_db $placed_db
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
lassign [cell_and_macro_area $block] cells macros
set core [$block getCoreArea]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macros}]
set utilization [expr {100.0 * $cells / $free}]
check utilization [expr {abs($utilization - 46.0) <= 0.5}] [format "%.2f%% (46 +- 0.5), %.0f um2 over %.0f um2" $utilization $cells $free]
odb::dbDatabase_destroy $floorplan

set block [ord::get_db_block]
set die [$block getDieArea]

# OUTLINE
set core [$block getCoreArea]
set die_size [list [microns [$die dx]] [microns [$die dy]]]
set die_ok [expr {abs([lindex $die_size 0] - 2533.68) <= 0.01 && abs([lindex $die_size 1] - 1689.12) <= 0.01}]
check die_size $die_ok [format "%.2f x %.2f um, plan 2533.68 x 1689.12" {*}$die_size]
set insets [list [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]] \
  [microns [expr {[$die xMax] - [$core xMax]}]] [microns [expr {[$die yMax] - [$core yMax]}]]]
set inset_ok 1
foreach value $insets expected {10.12 10.88 10.12 10.88} {
  if {abs($value - $expected) > 0.01} {
    set inset_ok 0
  }
}
check core_inset $inset_ok [format "west %.2f, south %.2f, east %.2f, north %.2f um, plan 10.12 and 10.88" {*}$insets]

# MACROS
# Three rows of three, never rotated: the ray-buffer halves face their port 0 across the ray-buffer
# street, half A from below and half B from above, and the tables face port 1 into the table street.
set plan {
  u_sram_a0 S 0 MX
  u_sram_a1 S 1 MX
  u_sram_a2 S 2 MX
  u_sram_b0 M 0 R0
  u_sram_b1 M 1 R0
  u_sram_b2 M 2 R0
  u_table0  N 0 MX
  u_table1  N 1 MX
  u_table2  N 2 MX
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
set placed {}
foreach {pattern row column orientation} $plan {
  set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*${pattern}*"]
  if {[llength $found] != 1} {
    check macro_$pattern 0 "[llength $found] instances match"
    continue
  }
  set inst [$block findInst [lindex $found 0]]
  set box [$inst getBBox]
  dict set placed $pattern [list $row $column [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  check orientation_$pattern [expr {[$inst getOrient] eq $orientation && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "[$inst getOrient] [$inst getPlacementStatus], plan $orientation"
}
set out_of_column {}
set out_of_row {}
foreach {pattern row column orientation} $plan {
  foreach {other other_row other_column other_orientation} $plan {
    if {![dict exists $placed $pattern] || ![dict exists $placed $other]} continue
    lassign [dict get $placed $pattern] r c x1 y1 x2 y2
    lassign [dict get $placed $other] or oc ox1 oy1 ox2 oy2
    if {$column == $other_column && [lsearch {S M N} $row] < [lsearch {S M N} $other_row]} {
      if {!($y2 <= $oy1 && abs($x1 - $ox1) < 1e-3)} {
        lappend out_of_column "$pattern/$other"
      }
    }
    if {$row eq $other_row && $column < $other_column} {
      if {!($x2 <= $ox1 && abs($y1 - $oy1) < 1e-3)} {
        lappend out_of_row "$pattern/$other"
      }
    }
  }
}
check macro_columns [expr {![llength $out_of_column]}] "[llength $out_of_column] pairs not one above the other in a column [lrange $out_of_column 0 3]"
check macro_rows [expr {![llength $out_of_row]}] "[llength $out_of_row] pairs not side by side in a row [lrange $out_of_row 0 3]"

# STREETS AND CHANNELS
# Measured in every row, from the core edges to the outer columns and between neighbouring columns.
set west {}
set east {}
set streets {}
foreach row {S M N} {
  set columns {}
  foreach {pattern macro_row column orientation} $plan {
    if {$macro_row eq $row && [dict exists $placed $pattern]} {
      lappend columns [list $column {*}[lrange [dict get $placed $pattern] 2 5]]
    }
  }
  if {[llength $columns] != 3} continue
  set columns [lsort -integer -index 0 $columns]
  lappend west [expr {[lindex $columns 0 1] - [microns [$core xMin]]}]
  lappend east [expr {[microns [$core xMax]] - [lindex $columns 2 3]}]
  foreach column {0 1} {
    lappend streets [expr {[lindex $columns [expr {$column + 1}] 1] - [lindex $columns $column 3]}]
  }
}
set edges_ok [expr {[llength $west] == 3 && [tcl::mathfunc::min {*}$west {*}$east] >= 20.0 - 1e-3}]
check edge_channels $edges_ok [format "west %.2f, east %.2f um in %d rows (at least 20)" \
  [tcl::mathfunc::min 1e9 {*}$west] [tcl::mathfunc::min 1e9 {*}$east] [llength $west]]
set streets_ok [expr {[llength $streets] == 6 && [tcl::mathfunc::min {*}$streets] >= 60.0 - 1e-3}]
check streets $streets_ok [format "narrowest %.2f um of %d (at least 60)" [tcl::mathfunc::min 1e9 {*}$streets] [llength $streets]]

# KEEP-OUTS
# No row comes within the 2 um halo of a macro and no row is shorter than the tap pitch.
set halo 2.0
set short 0
set near 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < 14.0} {
    incr short
  }
  foreach inst $macros {
    set macro [$inst getBBox]
    set gap_x [expr {max([microns [$macro xMin]] - [microns [$box xMax]], [microns [$box xMin]] - [microns [$macro xMax]])}]
    set gap_y [expr {max([microns [$macro yMin]] - [microns [$box yMax]], [microns [$box yMin]] - [microns [$macro yMax]])}]
    if {max($gap_x, $gap_y) < $halo - 0.001} {
      incr near
    }
  }
}
check halo [expr {$near == 0}] "$near rows within $halo um of a macro"
check short_rows [expr {$short == 0}] "$short rows shorter than 14 um"

# OBSTRUCTIONS OVER MACROS
# Each macro needs an obstruction on met1, met2, met3 and met4 that stays inside its outline and
# leaves at most 1.5 um of it open on each side.
set margin [ord::microns_to_dbu 1.5]
set uncovered {}
foreach inst $macros {
  set macro [$inst getBBox]
  foreach layer {met1 met2 met3 met4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      set sides [list [expr {[$box xMin] - [$macro xMin]}] [expr {[$box yMin] - [$macro yMin]}] \
        [expr {[$macro xMax] - [$box xMax]}] [expr {[$macro yMax] - [$box yMax]}]]
      if {[tcl::mathfunc::min {*}$sides] >= 0 && [tcl::mathfunc::max {*}$sides] <= $margin} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend uncovered "[$inst getName] $layer"
    }
  }
}
check macro_obstructions [expr {[llength $macros] > 0 && ![llength $uncovered]}] \
  "[llength $uncovered] of [expr {4 * [llength $macros]}] macro layers uncovered [lrange $uncovered 0 3]"

# ZONES
# Cell area over row area, taps aside, in every channel zone of the floorplan. Global placement
# leaves some cells across a macro's edge, which legalization moves, so those are only counted.
source [file join [file dirname [file normalize [info script]]] .. flow zones.tcl]
set density_limit 65.0
set to_um2 [expr {1.0 / [$block getDefUnits] / [$block getDefUnits]}]
set zone_count 0
foreach {name entry} [zone_density $block] {
  lassign $entry box cells area room
  if {$name eq "macro"} {
    puts [format "%-4s %-28s %d cells, %.0f um2" note cells_over_macros $cells [expr {$area * $to_um2}]]
    continue
  }
  incr zone_count
  set density [expr {$room > 0 ? 100.0 * $area / $room : 0.0}]
  check zone_$name [expr {$room > 0 && $density <= $density_limit}] [format "%d cells, %.1f%% of %.0f um2 (at most %.0f%%)" \
    $cells $density [expr {$room * $to_um2}] $density_limit]
}
check zones [expr {$zone_count == 16}] "$zone_count zones, plan 16"

# PINS
# Estimator on the west half of the south edge, test and scan on the east half, formatter on the
# east edge, AHB and its clock and reset on the north edge, clk_core and rst_core_n at the
# southwest corner. Signal pins lie on met1 to met4.
set width [microns [$die dx]]
set height [microns [$die dy]]
set sides {
  {est_*}                  south_west
  {fmt_*}                  east
  {test_mode scan_en scan_in* scan_out*} south_east
  {h*}                     north
  {clk_core rst_core_n}    south_corner
}
set misplaced {}
set high {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {patterns expected} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $expected
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {met1 met2 met3 met4}} {
    lappend high $name
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]]
  set south [expr {[$box yMin] <= [$die yMin]}]
  set ok [switch $side {
    south_west   { expr {$south && $x < $width / 2} }
    south_east   { expr {$south && $x > $width / 2} }
    south_corner { expr {$south && $x < 50.0} }
    east         { expr {[$box xMax] >= [$die xMax]} }
    north        { expr {[$box yMax] >= [$die yMax]} }
    default      { expr 0 }
  }]
  if {!$ok} {
    lappend misplaced "$name ($side, at [format %.1f $x] [format %.1f $y])"
  }
}
check pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
check pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] off their side [lrange $misplaced 0 4]"
check pin_layers [expr {![llength $high]}] "[llength $high] above met4 [lrange $high 0 4]"

# ROUTING LAYERS
set tech [ord::get_db_tech]
set names [lmap level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer] [$block getMinLayerForClock] [$block getMaxLayerForClock]] {
  expr {$level > 0 ? [[$tech findRoutingLayer $level] getName] : "unset"}
}]
check routing_layers [expr {[lrange $names 0 1] eq {met1 met4} && [lindex $names 3] eq "met4"}] \
  "signals on [join [lrange $names 0 1] -], clocks on [join [lrange $names 2 3] -]"

# SCAN
# Eight chains: scan_in[i] to scan_out[i] through SCD and Q, buffers aside, with chains 0 to 6 on
# clk_core and chain 7 on hclk. Before the chains are stitched every scan output is tied, and the
# check says so without passing or failing.
# Repair buffers a link and hold repair delays it, so a link may pass buffers and delay cells.
set link_buffers {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_of $net]
    if {$inst eq "NULL"} { return "" }
    set source [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$source eq "NULL"} { return "" }
    set net [$source getNet]
  }
  return ""
}

proc tied {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set master [[$driver getMaster] getName]
    if {$master eq "sky130_fd_sc_hd__conb_1"} { return 1 }
    if {![regexp $::link_buffers $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Follows one chain through the buffers and delay cells on its links; returns its flops' clock
# ports, or an error text.
proc next_link {net index} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} { lappend found port }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp $::link_buffers [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $found
}

proc chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set ports {}
  while {$net ne "NULL" && [llength $ports] < 100000} {
    set found [next_link $net $index]
    if {[llength $found] != 1} {
      return "broken after [llength $ports] flops ([llength $found] next links)"
    }
    set inst [lindex $found 0]
    if {$inst eq "port"} { return $ports }
    lappend ports [clock_port [$inst findITerm CLK]]
    dict set ::chained [$inst getName] 1
    set net [[$inst findITerm Q] getNet]
  }
  return "broken after [llength $ports] flops"
}

set chained {}
set tied_outputs 0
foreach index {0 1 2 3 4 5 6 7} {
  incr tied_outputs [tied [[$block findBTerm "scan_out\[$index\]"] getNet]]
}
if {$tied_outputs == 8} {
  puts "open scan_chains                  not stitched yet, every scan_out is tied"
} else {
  foreach index {0 1 2 3 4 5 6 7} {
    set ports [chain $block $index]
    set domain [expr {$index == 7 ? "hclk" : "clk_core"}]
    set foreign [llength [lsearch -all -not -exact $ports $domain]]
    set ok [expr {[llength $ports] > 0 && ![string match "broken*" $ports] && $foreign == 0}]
    check scan_chain_$index $ok [expr {[string match "broken*" $ports] ? $ports : "[llength $ports] flops, $foreign not on $domain"}]
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential] && [regexp {__s?e?df} [[$inst getMaster] getName]]
        && ![dict exists $::chained [$inst getName]] && ![string match "spare_*" [$inst getName]]} {
      lappend loose [$inst getName]
    }
  }
  check scan_coverage [expr {![llength $loose]}] "[llength $loose] flops outside the chains [lrange $loose 0 3]"
}

puts [expr {$failures ? "check_floorplan: $failures FAILED" : "check_floorplan: passed"}]
exit [expr {$failures ? 1 : 0}]
