# LOWER TREE
# Below each zone tap the tree has two levels: a driver, which is a clock gate, a copy of one or a
# buffer for the ungated registers, and the leaf buffers of that driver. Zones wider than tap_span
# are cut into pieces, each with its own tap. A gate is copied where its registers lie in more than
# one piece or more than driver_span apart, and a share of fewer than share_minimum registers joins
# the gate's nearest share within share_reach instead. The leaves stand beside their driver and
# carry the wire out to their registers, since the gate cell drives a long wire at about three
# times the delay of a clkbuf_16. A leaf takes the smallest of small_leaves whose load limit covers
# its estimated load, since a clkbuf_16 at every leaf adds a tenth to the cell area and loads the
# gate with twice the input capacitance.
set db [ord::get_db]
set zones [zone_plan $block]
set leaf_limit 16
set leaf_span [ord::microns_to_dbu 150.0]
set driver_limit 4
set driver_span [ord::microns_to_dbu 400.0]
set tap_span [ord::microns_to_dbu 500.0]
set tap_limit 12
set share_minimum 8
set share_reach [ord::microns_to_dbu 500.0]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set small_leaves {sky130_fd_sc_hd__clkbuf_4 0.03 sky130_fd_sc_hd__clkbuf_8 0.06}
set driver_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_copies 0
set drivers 0
set taps 0
set leaves 0

proc is_clock_gate {inst} {
  return [string match "sky130_fd_sc_hd__*dlclkp_*" [[$inst getMaster] getName]]
}

proc group_centre {group} {
  set xs 0
  set ys 0
  foreach load $group {
    incr xs [lindex $load 0]
    incr ys [lindex $load 1]
  }
  return [clear_of_macros [ord::get_db_block] [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
}

proc leaf_centre {groups} {
  return [group_centre [lmap group $groups {group_centre $group}]]
}

proc place_cell {inst location} {
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# An SRAM clock pin lies on the macro's face, so it joins the zone just outside that face.
proc sink_zone {location} {
  global zones
  set clear [clear_of_macros [ord::get_db_block] {*}[lrange $location 0 1]]
  set zone [zone_of $zones {*}$clear]
  return [expr {$zone eq "" ? "core" : $zone}]
}

# Leaf groups of at most leaf_limit registers within leaf_span, and drivers of at most
# driver_limit leaf groups within driver_span. Each driver share is a list of leaf groups.
proc driver_shares {registers} {
  global leaf_limit leaf_span driver_limit driver_span
  set points [lmap group [location_groups $registers $leaf_limit $leaf_span] {list {*}[group_centre $group] $group}]
  return [lmap cluster [location_groups $points $driver_limit $driver_span] {lmap point $cluster {lindex $point 2}}]
}

# Estimated leaf load in pF: register clock pins and the Steiner length of met3 wire, taken as
# 1.2 times the half-perimeter. SRAM clock pins always get the large leaf.
proc leaf_load {group location} {
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  foreach load $group {
    if {[[[[lindex $load 2] getInst] getMaster] isBlock]} {
      return 1.0
    }
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {[llength $group] * 0.0018 + 1.2 * $length * 0.000215}]
}

proc add_leaves {driver_net groups name location} {
  global block leaf_master small_leaves leaves
  set index 0
  foreach group $groups {
    set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf_$index]
    set net [odb::dbNet_create $block ${name}_leaf_${index}_out]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $driver_net
    [$leaf findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    set estimate [leaf_load $group $location]
    foreach {master limit} $small_leaves {
      if {$estimate <= $limit} {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        break
      }
    }
    place_cell $leaf $location
    incr index
    incr leaves
  }
}

# SCAN ENABLE
# A copy takes its scan enable from the nearest branch of the gate's scan-enable buffer tree, since
# the gate's own branch would otherwise be stretched to every copy.
proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc branch_points {net} {
  global branch_cache
  set root $net
  while {[set driver [net_driver $root]] ne "" && [is_buffer $driver]} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set root $input
  }
  set key [$root getName]
  if {[info exists branch_cache] && [dict exists $branch_cache $key]} {
    return [dict get $branch_cache $key]
  }
  set points {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [clock_loads $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $net]
      }
    }
  }
  dict set branch_cache $key $points
  return $points
}

proc nearest_branch {net location} {
  set best ""
  set distance 0
  foreach point [branch_points $net] {
    set length [manhattan $point $location]
    if {$best eq "" || $length < $distance} {
      set best [lindex $point 2]
      set distance $length
    }
  }
  return [expr {$best eq "" ? $net : $best}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Pieces of a share dictionary, largest share first. The gate itself serves the largest.
proc share_order {shares} {
  set sizes [lmap piece [dict keys $shares] {list $piece [llength [dict get $shares $piece]]}]
  return [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]
}

# Zone pieces: every sink below root_net, gated or not, cut by zone and then by location.
proc tap_pieces {sinks} {
  global tap_span
  set by_zone [dict create]
  foreach load $sinks {
    dict lappend by_zone [sink_zone $load] $load
  }
  set piece_of [dict create]
  set pieces {}
  dict for {zone loads} $by_zone {
    set index 0
    foreach group [location_groups $loads 1000000 $tap_span] {
      set piece ${zone}_$index
      lappend pieces $piece
      foreach load $group {
        dict set piece_of [lindex $load 2] $piece
      }
      incr index
    }
  }
  return [list $pieces $piece_of]
}

# Returns the taps as a list of {inst location}, each tap connected to root_net.
proc build_lower_tree {root_net} {
  global block db gate_master tap_master driver_master share_minimum share_reach tap_limit
  global gate_copies drivers taps
  set base [regsub -all {[^A-Za-z0-9_]} [$root_net getName] _]
  set registers {}
  set gates {}
  set sinks {}
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      set output_net [[$inst findITerm GCLK] getNet]
      if {$output_net eq "NULL"} continue
      lappend gates $inst
      foreach load [clock_loads $output_net] {
        lappend sinks [load_location $load]
      }
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      set location [load_location $iterm]
      lappend registers $location
      lappend sinks $location
    }
  }
  lassign [tap_pieces $sinks] pieces piece_of

  # Drivers by piece
  set piece_drivers [dict create]
  foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    $gate swapMaster $gate_master
    set shares [dict create]
    foreach load [clock_loads $output_net] {
      set location [load_location $load]
      dict lappend shares [dict get $piece_of $load] $location
    }
    # Small shares join the nearest larger share of the same gate when it is close enough.
    set large [dict filter $shares script {piece share} {expr {[llength $share] >= $share_minimum}}]
    if {[dict size $large] == 0} {
      set largest [lindex [share_order $shares] 0]
      set large [dict create $largest [dict get $shares $largest]]
    }
    dict for {piece share} $shares {
      if {[dict exists $large $piece]} continue
      set centre [group_centre $share]
      set nearest ""
      set best 0
      dict for {other members} $large {
        set distance [manhattan $centre [group_centre $members]]
        if {$nearest eq "" || $distance < $best} {
          set nearest $other
          set best $distance
        }
      }
      if {$best <= $share_reach} {
        dict lappend large $nearest {*}$share
      } else {
        dict set large $piece $share
      }
    }
    set parts [dict create]
    dict for {piece share} $large {
      set part 0
      foreach groups [driver_shares $share] {
        dict set parts ${piece}:$part $groups
        incr part
      }
    }
    set index 0
    foreach key [share_order $parts] {
      set groups [dict get $parts $key]
      set share [concat {*}$groups]
      set piece [lindex [split $key :] 0]
      if {$index == 0} {
        set driver $gate
        set net $output_net
      } else {
        set driver [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
        foreach pin {CLK GATE SCE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output_net getName]_$index"]
        $net setSigType CLOCK
        [$driver findITerm GCLK] connect $net
        incr gate_copies
      }
      set location [leaf_centre $groups]
      place_cell $driver $location
      set scan_enable [$driver findITerm SCE]
      set branch [nearest_branch [$scan_enable getNet] $location]
      $scan_enable disconnect
      $scan_enable connect $branch
      add_leaves $net $groups "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]" $location
      dict lappend piece_drivers $piece [list {*}$location [$driver findITerm CLK]]
      incr index
    }
  }

  # Drivers for ungated registers and SRAM clock pins
  set ungated [dict create]
  foreach location $registers {
    dict lappend ungated [dict get $piece_of [lindex $location 2]] $location
  }
  dict for {piece registers} $ungated {
    set part 0
    foreach groups [driver_shares $registers] {
      set share [concat {*}$groups]
      set name ${base}_driver_${piece}_$part
      set driver [odb::dbInst_create $block $driver_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$driver findITerm X] connect $net
      set location [leaf_centre $groups]
      place_cell $driver $location
      add_leaves $net $groups $name $location
      dict lappend piece_drivers $piece [list {*}$location [$driver findITerm A]]
      incr drivers
      incr part
    }
  }

  # Zone taps, each for at most tap_limit drivers of one piece
  set result {}
  set tap_groups [dict create]
  dict for {piece loads} $piece_drivers {
    set part 0
    foreach group [location_groups $loads $tap_limit] {
      dict set tap_groups ${piece}_$part $group
      incr part
    }
  }
  dict for {piece loads} $tap_groups {
    set name ${base}_tap_$piece
    set tap [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach load $loads {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$tap findITerm A] connect $root_net
    set location [group_centre $loads]
    place_cell $tap $location
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    lappend result [list $tap $location [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
    incr taps
  }
  return $result
}
