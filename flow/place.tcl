set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "place: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/global_placed.odb
set block [ord::get_db_block]

source $flow/setup.tcl
source $flow/zones.tcl
source $flow/channels.tcl
set cells_before [zone_counts $block]
puts "place: [move_off_macros $block] cells moved off the macros after global placement"
puts "place: bridges and nets left to ports [bridge_crossings $block sky130_fd_sc_hd__buf_4 bridge_placed]"

# REPAIR
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI
source $flow/fanout.tcl
elapsed "fanout trees"
estimate_parasitics -placement
repair_design
elapsed "repair"
repair_timing -setup -setup_margin 0.0 -repair_tns 100
elapsed "setup repair"
write_db $build/place_repaired.odb

# SPREADING
# Repair puts buffers along routes over the macros and the keep-outs, where no row stands, and
# legalization moved them to the nearest rows: at 1e307ed the 50 um bins beside the north
# keep-out went from 42% of their rows after global placement to 90% after legalization, and the
# detailed router's violations gathered there (runs/route_r4.rst). Such cells are placed again by
# an incremental global placement, which also spreads the cells that repair added (29% more cell
# area), before legalization.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocked [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend blocked [$blockage getBBox] }
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach area $blocked {
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} continue
    $inst setPlacementStatus UNPLACED
    incr unplaced
    break
  }
}
puts "place: $unplaced cells over macros or keep-outs placed again"
global_placement -incremental
elapsed "incremental global placement"

# SPARE CELLS
# Two clusters serve a later functional change: one beside the ray-buffer read path and one beside
# the status register. Gates and ties are dont_touch with inputs tied. Spare flops stay free, since
# a dont_touch flop stops the clock tree builder, and join the clock net of their neighbours.
proc register_stage {start_pins} {
  set found {}
  set seen {}
  set pending $start_pins
  while {[llength $pending]} {
    set next {}
    foreach iterm $pending {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [[$load getMTerm] getSigType] ne "SIGNAL"} continue
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend next $output }
        }
      }
    }
    set pending $next
  }
  return [dict values $found]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set read_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "*u_ray_buffer*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match "dout0*" [[$iterm getMTerm] getName]]} { lappend read_outputs $iterm }
  }
}
set capture_registers [register_stage $read_outputs]
set capture_outputs {}
foreach inst $capture_registers {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend capture_outputs $iterm }
  }
}
set read_neighbours [register_stage $capture_outputs]

set status_pattern "*status*"
set status_neighbours {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match $status_pattern [$inst getName]]} {
    lappend status_neighbours $inst
  }
}

set spare_gates {
  sky130_fd_sc_hd__nand2_2 4
  sky130_fd_sc_hd__nor2_2 4
  sky130_fd_sc_hd__inv_2 4
  sky130_fd_sc_hd__and2_2 2
  sky130_fd_sc_hd__or2_2 2
  sky130_fd_sc_hd__a21oi_2 2
  sky130_fd_sc_hd__o21ai_2 2
  sky130_fd_sc_hd__mux2_2 2
  sky130_fd_sc_hd__xor2_2 2
}
set spare_flop sky130_fd_sc_hd__sdfrtp_2
set spare_flops 4
set db [ord::get_db]
set spare_clusters {}

foreach {cluster neighbours} [list read_path $read_neighbours status $status_neighbours] {
  if {![llength $neighbours]} {
    error "place: no registers found beside the $cluster spare cluster"
  }
  set xs {}
  set ys {}
  set clocks {}
  foreach inst $neighbours {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict incr clocks [[$iterm getNet] getName]
      }
    }
  }
  lassign [clear_of_macros $block [median $xs] [median $ys]] x y
  set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]]

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]
  set index 0
  foreach {master count} [concat $spare_gates [list $spare_flop $spare_flops]] {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name [string map {sky130_fd_sc_hd__ ""} $master]
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${name}_$copy]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect [expr {[$mterm getName] eq "RESET_B" ? $high : $low}]
        }
      }
      lappend cells $inst
    }
  }

  set column 0
  set row 0
  foreach inst $cells {
    $inst setLocation [expr {$x + $column * [ord::microns_to_dbu 6.0]}] [expr {$y + $row * [ord::microns_to_dbu 2.72]}]
    $inst setPlacementStatus PLACED
    if {[incr column] == 6} {
      set column 0
      incr row
    }
  }
  dict set spare_clusters $cluster $cells
  puts [format "place: %d spare cells for %s at (%.1f, %.1f) um beside %d registers, clock %s" \
    [llength $cells] $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $neighbours] [$clock_net getName]]
}
global_connect
dict for {cluster cells} $spare_clusters {
  foreach inst $cells {
    if {[$inst getMaster] ne [$db findMaster $spare_flop]} {
      $inst setDoNotTouch 1
    }
  }
  [$block findNet spare_${cluster}_low] setDoNotTouch 1
  [$block findNet spare_${cluster}_high] setDoNotTouch 1
}

# DETAILED PLACEMENT
# Legalizing moves the repair buffers that landed over macros, so slews and setup are repaired
# once more and the new buffers legalized. A buffer in the middle of a macro lies up to 350 um from the
# nearest row, beyond the default search window.
set displacement {600 400}
puts "place: [move_off_macros $block] cells moved off the macros after repair"
puts "place: bridges and nets left to ports [bridge_crossings $block sky130_fd_sc_hd__buf_4 bridge_repaired]"
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "place: [move_off_macros $block] cells moved off the macros after the second repair"
puts "place: bridges and nets left to ports [bridge_crossings $block sky130_fd_sc_hd__buf_4 bridge_legalized]"
detailed_placement -max_displacement $displacement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "place: [move_off_macros $block] cells moved off the macros after the last repair"
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
global_connect
elapsed "detailed placement"

report_zones $block
report_added_cells $block $cells_before
write_db $build/placed.odb
write_def $build/placed.def

# REPORTS
source $flow/reports.tcl
