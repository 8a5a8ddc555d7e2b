# Sourced by cts.tcl before the tree is built, with the design in $block and flow/zones.tcl and
# flow/location.tcl loaded.

# LOWER TREE
# Every register and SRAM clock pin hangs on one leaf buffer, every leaf buffer on one driver, which is a clock gate
# or, for ungated registers, a driver buffer, and every driver on one zone tap. A driver serves
# registers of one zone and at most six leaf buffers, and a zone tap at most twelve drivers, so
# each register lies exactly three stages below the net that the builder balances, gated or not.
# Gates are copied where their registers need more than one driver; the copies share the gate's
# enable and test enable. The leaf level costs about 0.4 ns of insertion at the slow corner, but
# without it the gates drive the routed register nets directly and miss the sign-off clock slew
# limit on thousands of pins (runs/route_r2b.rst).
set db [ord::get_db]
set zones [zone_plan $block]
set leaf_limit 16
set driver_limit 6
set tap_limit 12
set share_span [ord::microns_to_dbu 300.0]
set leaf_span [ord::microns_to_dbu 150.0]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_copies 0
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

proc place_cell {inst location} {
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Registers of one driver, cut by zone and then by location into shares of at most
# leaf_limit * driver_limit.
proc driver_shares {iterms} {
  global zones leaf_limit driver_limit share_span
  set by_zone [dict create]
  foreach iterm $iterms {
    set location [load_location $iterm]
    set zone [zone_of $zones {*}[lrange $location 0 1]]
    dict lappend by_zone [expr {$zone eq "" ? "macro" : $zone}] $location
  }
  set shares {}
  dict for {zone loads} $by_zone {
    foreach group [location_groups $loads [expr {$leaf_limit * $driver_limit}] $share_span] {
      lappend shares $zone $group
    }
  }
  return $shares
}

# One leaf buffer for every group of at most leaf_limit registers of a driver's share.
proc add_leaves {driver_net share name} {
  global block leaf_master leaf_limit leaf_span leaves
  set index 0
  foreach group [location_groups $share $leaf_limit $leaf_span] {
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
    place_cell $leaf [group_centre $group]
    incr index
    incr leaves
  }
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

proc build_lower_tree {root_net} {
  global block gate_master tap_master zones tap_limit gate_copies taps
  set base [regsub -all {[^A-Za-z0-9_]} [$root_net getName] _]
  set registers {}
  set gates {}
  foreach iterm [clock_loads $root_net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }

  # Gates and their copies
  foreach gate $gates {
    set output_net [[$gate findITerm GCLK] getNet]
    if {$output_net eq "NULL"} continue
    $gate swapMaster $gate_master
    set index 0
    foreach {zone share} [driver_shares [clock_loads $output_net]] {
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
      place_cell $driver [group_centre $share]
      add_leaves $net $share "[regsub -all {[^A-Za-z0-9_]} [$net getName] _]"
      incr index
    }
  }

  # Taps for ungated registers
  set index 0
  foreach {zone share} [driver_shares $registers] {
    set name ${base}_driver_${zone}_$index
    set tap [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$tap findITerm A] connect $root_net
    [$tap findITerm X] connect $net
    place_cell $tap [group_centre $share]
    add_leaves $net $share $name
    incr index
    incr taps
  }

  # Zone taps
  set by_zone [dict create]
  foreach iterm [clock_loads $root_net] {
    set location [load_location $iterm]
    set zone [zone_of $zones {*}[lrange $location 0 1]]
    dict lappend by_zone [expr {$zone eq "" ? "macro" : $zone}] $location
  }
  dict for {zone loads} $by_zone {
    set index 0
    foreach group [location_groups $loads $tap_limit] {
      set name ${base}_zone_${zone}_$index
      set tap [odb::dbInst_create $block $tap_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$tap findITerm X] connect $net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      [$tap findITerm A] connect $root_net
      place_cell $tap [group_centre $group]
      incr index
      incr taps
    }
  }
}
