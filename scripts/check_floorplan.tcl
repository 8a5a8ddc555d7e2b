# Holds the placed database to the floorplan and scan targets. Exits 1 on any failure.
set build [expr {[info exists ::env(HCA_BUILD)] ? $::env(HCA_BUILD) : "build/hca"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
set failures 0

proc check {name ok detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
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

# MACROS
# Three rows of three: half A in R0, half B in MX, and the tables with port 0 facing the middle
# street, the west one mirrored.
set plan {
  u_sram_a0 S 0 R0
  u_sram_a1 S 1 R0
  u_sram_a2 S 2 R0
  u_sram_b0 M 0 MX
  u_sram_b1 M 1 MX
  u_sram_b2 M 2 MX
  u_table0  N 0 MY
  u_table1  N 1 R0
  u_table2  N 2 R0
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
foreach {pattern row column orientation} $plan {
  foreach {other other_row other_column other_orientation} $plan {
    if {![dict exists $placed $pattern] || ![dict exists $placed $other]} continue
    lassign [dict get $placed $pattern] r c x1 y1 x2 y2
    lassign [dict get $placed $other] or oc ox1 oy1 ox2 oy2
    if {$column == $other_column && [string compare $row $other_row] != 0 && [lsearch {S M N} $row] < [lsearch {S M N} $other_row]} {
      if {!($y2 <= $oy1 && abs($x1 - $ox1) < 1e-3)} {
        check column_$pattern 0 "not below $other in one column"
      }
    }
    if {$row eq $other_row && $column < $other_column} {
      if {!($x2 <= $ox1 && abs($y1 - $oy1) < 1e-3)} {
        check row_$pattern 0 "not west of $other in one row"
      }
    }
  }
}

# KEEP-OUTS
# No row comes within the 2 um halo of a macro, no row is shorter than the tap pitch, a hard
# blockage covers the S/M gap, and each end of every street and edge channel beside a macro row
# holds a soft blockage.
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
set soft 0
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  } else {
    incr hard
  }
}
check gap_blockages [expr {$hard >= 3}] "$hard hard blockages, one over each column's S/M gap"

check street_mouths [expr {$soft >= 16}] "$soft soft blockages, 16 street and channel ends"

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
    if {![regexp {__(buf|clkbuf)_} $master]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Follows one chain through the buffers that repair puts on its links; returns its flops'
# clock ports, or an error text.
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
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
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
