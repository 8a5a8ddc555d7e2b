# Sourced by the floorplan and by every stage that adds cells.

# UNITS BY INSTANCE PATH
# Flat synthesis keeps the module path only in the names of registers and of a few named cells.
set ::unit_paths {
  input    {u_est_in u_moments u_reset_sync}
  forward  {u_unwrap g_filter u_kdp u_texture_z u_texture_phase u_zphi_fwd}
  raybuf   {u_ray_buffer u_zphi_bwd}
  classify {u_classifier}
  output   {u_fmt_out}
  host     {u_ahb_slave u_regs}
}

proc unit_of_path {name} {
  set top [lindex [split [string map {\\ ""} $name] "."] 0]
  regsub {\[.*$} $top "" top
  dict for {unit paths} $::unit_paths {
    if {$top in $paths} {
      return $unit
    }
  }
  return ""
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    lappend nets $net
  }
  return $nets
}

# Cells that synthesis named afresh take the unit of the nearest named register through nets of
# small fanout. Configuration registers belong to the unit that reads them, so they are seeded
# last, from their loads.
proc assign_units {block} {
  set unit [dict create]
  set pending {}
  set config {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    set found [unit_of_path $name]
    if {$found ne ""} {
      dict set unit $name $found
      lappend pending $inst
    } elseif {[string match "u_config.*" $name]} {
      lappend config $inst
    }
  }
  set unit [spread_units $unit $pending 16 {u_config.*}]

  foreach inst $config {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set other [[$load getInst] getName]
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
    }
    set best host
    set most 0
    dict for {candidate count} $votes {
      if {$count > $most} {
        set best $candidate
        set most $count
      }
    }
    dict set unit [$inst getName] $best
  }
  set seeds [lmap inst [$block getInsts] {expr {[dict exists $unit [$inst getName]] ? $inst : [continue]}}]
  set unit [spread_units $unit $seeds 1000000 {}]
  return $unit
}

proc spread_units {unit pending fanout_limit skip} {
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set own [dict get $unit [$inst getName]]
      foreach net [signal_nets $inst] {
        set iterms [$net getITerms]
        if {[llength $iterms] > $fanout_limit} continue
        foreach iterm $iterms {
          set other [$iterm getInst]
          set name [$other getName]
          if {[dict exists $unit $name] || [[$other getMaster] isBlock]} continue
          if {$skip ne "" && [string match $skip $name]} continue
          dict set unit $name $own
          lappend next $other
        }
      }
    }
    set pending $next
  }
  return $unit
}

# NEW CELLS
# A buffer, tie or clock cell added after the floorplan joins the nearest region among those of the
# cells on its nets, and of equally near ones the region that most of them belong to. A buffer on
# a net between two regions then stays on its own side.
proc join_regions {block} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    if {[string match "spare_*" [$inst getName]]} continue
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {![dict size $votes]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    dict for {name count} $votes {
      set region [[$block findGroup $name] getRegion]
      lappend ranked [list $name [box_distance [lindex [region_boxes $region] 0] $x $y] $count]
    }
    set best [lindex [lsort -integer -index 1 [lsort -integer -decreasing -index 2 $ranked]] 0 0]
    [$block findGroup $best] addInst $inst
    incr added
  }
  puts "regions: $added new cells joined their regions"
  return $added
}

# REGION DENSITY
# Row area inside each region's boxes, less taps, against the area of its members.
proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc region_boxes {region} {
  return [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc report_regions {block} {
  set rows [lmap row [$block getRows] {set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set taps {}
  set free_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$inst getGroup] eq "NULL"} {
      set free_area [expr {$free_area + $area}]
    }
  }
  set to_um2 [expr {1.0 / [$block getDefUnits] / [$block getDefUnits]}]
  set total_rows 0.0
  foreach row $rows {
    set total_rows [expr {$total_rows + [box_overlap $row $row]}]
  }
  set total_taps [expr {[llength $taps] > 0 ? [llength $taps] * [box_overlap [lindex $taps 0] [lindex $taps 0]] : 0.0}]
  set region_rows 0.0
  puts [format "%-10s %8s %10s %10s %8s" region cells "cell um2" "rows um2" density]
  foreach region [$block getRegions] {
    set boxes [region_boxes $region]
    set usable 0.0
    foreach box $boxes {
      foreach row $rows {
        set usable [expr {$usable + [box_overlap $box $row]}]
      }
      foreach tap $taps {
        set usable [expr {$usable - [box_overlap $box $tap]}]
      }
    }
    set region_rows [expr {$region_rows + $usable}]
    set cells 0
    set area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        incr cells
      }
    }
    puts [format "%-10s %8d %10.0f %10.0f %7.1f%%" [$region getName] $cells [expr {$area * $to_um2}] \
      [expr {$usable * $to_um2}] [expr {100.0 * $area / max($usable, 1.0)}]]
  }
  set outside_rows [expr {($total_rows - $total_taps - $region_rows) * $to_um2}]
  puts [format "%-10s %8s %10.0f %10.0f %7.1f%%" outside "" [expr {$free_area * $to_um2}] \
    $outside_rows [expr {100.0 * $free_area * $to_um2 / max($outside_rows, 1.0)}]]
}

# CELLS ADDED BY REPAIR
proc region_cell_counts {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set group [$inst getGroup]
    dict incr counts [expr {$group eq "NULL" ? "outside" : [$group getName]}]
  }
  return $counts
}

proc report_added_cells {block before} {
  set after [region_cell_counts $block]
  dict for {region count} $after {
    set was [expr {[dict exists $before $region] ? [dict get $before $region] : 0}]
    puts [format "added: %-10s %6d cells (%d to %d)" $region [expr {$count - $was}] $was $count]
  }
}

# REGION MEMBERS
# Row area of a rectangle, taps aside, in dbu squared.
proc usable_area {block box taps} {
  set area 0.0
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    set area [expr {$area + [box_overlap $box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]}]
  }
  foreach tap $taps {
    set area [expr {$area - [box_overlap $box $tap]}]
  }
  return $area
}

# Flops are counted at the size of the scan flops that replace them after global placement.
proc placed_master {inst} {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d)$} [$master getName] -> kind drive]} {
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  return $master
}

# Each unit's cells go to the nearest of its regions, measured from a first global placement
# without regions, nearest cells first. A region takes cells up to the target density, and a unit
# with a cap takes no more than that share of a region's room; the cells left over go to the
# nearest region of their unit all the same.
proc box_distance {box x y} {
  lassign $box x1 y1 x2 y2
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

proc fill_regions {block units unit_regions unit_caps density} {
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      set box [$inst getBBox]
      lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set capacity [dict create]
  set used [dict create]
  set boxes [dict create]
  foreach region [$block getRegions] {
    set box [lindex [region_boxes $region] 0]
    dict set boxes [$region getName] $box
    dict set capacity [$region getName] [expr {[usable_area $block $box $taps] * $density}]
    dict set used [$region getName] 0.0
  }
  set members [dict create]
  set share [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $units $name]} {
      dict lappend members [dict get $units $name] $inst
    }
  }
  dict for {unit regions} $unit_regions {
    set ranked {}
    foreach inst [dict get $members $unit] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set choices [lsort -integer -index 1 [lmap region $regions {list $region [box_distance [dict get $boxes $region] $x $y]}]]
      lappend ranked [list [lindex $choices 0 1] $inst $choices]
    }
    foreach entry [lsort -integer -index 0 $ranked] {
      lassign $entry nearest inst choices
      set master [placed_master $inst]
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set region [lindex $choices 0 0]
      foreach choice $choices {
        set candidate [lindex $choice 0]
        set room [dict get $capacity $candidate]
        if {[dict exists $unit_caps $unit $candidate]} {
          set taken [expr {[dict exists $share $candidate $unit] ? [dict get $share $candidate $unit] : 0.0}]
          if {$taken + $area > $room * [dict get $unit_caps $unit $candidate]} continue
        }
        if {[dict get $used $candidate] + $area <= $room} {
          set region $candidate
          break
        }
      }
      dict set used $region [expr {[dict get $used $region] + $area}]
      dict set share $region $unit [expr {([dict exists $share $region $unit] ? [dict get $share $region $unit] : 0.0) + $area}]
      [$block findGroup $region] addInst $inst
    }
  }
  set to_um2 [expr {1.0 / [$block getDefUnits] / [$block getDefUnits]}]
  dict for {region parts} $share {
    puts [format "regions: %-10s %s" $region [join [lmap {unit area} $parts {format "%s %.0f" $unit [expr {$area * $to_um2}]}] ", "]]
  }
}

# LEGALIZATION
# The detailed placer fails on full regions (DPL-0016, DPL-0017) when it must keep every member
# inside its box, and it keeps the rows of an empty region from every other cell. Members are
# pulled into their boxes, the regions are taken down for legalization, so that a cell moves at
# most a few sites across a region's edge, and then set up again with the same members.
proc place_legally {block displacement {final 0}} {
  set saved {}
  foreach region [$block getRegions] {
    set box [lindex [region_boxes $region] 0]
    lassign $box x1 y1 x2 y2
    set members {}
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[$inst isPlaced] && ![$inst isFixed]} {
          set bbox [$inst getBBox]
          set x [expr {min(max([$bbox xMin], $x1), $x2 - [$bbox getDX])}]
          set y [expr {min(max([$bbox yMin], $y1), $y2 - [$bbox getDY])}]
          if {$x != [$bbox xMin] || $y != [$bbox yMin]} {
            $inst setLocation $x $y
          }
        }
        lappend members $inst
      }
      odb::dbGroup_destroy $group
    }
    lappend saved [list [$region getName] [$region getRegionType] $box $members]
    odb::dbRegion_destroy $region
  }
  detailed_placement -max_displacement $displacement
  if {$final} {
    optimize_mirroring
    check_placement -verbose
  }
  foreach entry $saved {
    lassign $entry name type box members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}
