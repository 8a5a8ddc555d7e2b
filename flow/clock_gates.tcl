# Sourced by cts.tcl before the tree is built, with the design in $block and flow/zones.tcl and
# flow/location.tcl loaded.

# LOWER TREE
# Every register and SRAM clock pin hangs on one driver, which is a clock gate or, for ungated
# registers, a driver buffer, and every driver on one zone tap. A driver serves at most sixteen
# registers of one zone within 150 um, and a zone tap at most 24 drivers, so each register lies
# exactly two stages below the net that the builder balances, gated or not. A leaf buffer level
# under each gate cost 0.4 ns of insertion at the slow corner (runs/clock_r2.rst). Gates are copied
# where their registers need more than one driver; the copies share the gate's enable and test
# enable.
set db [ord::get_db]
set zones [zone_plan $block]
set register_limit 16
set tap_limit 24
set register_span [ord::microns_to_dbu 150.0]
set tap_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set gate_copies 0
set taps 0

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
# register_limit.
proc driver_shares {iterms} {
  global zones register_limit register_span
  set by_zone [dict create]
  foreach iterm $iterms {
    set location [load_location $iterm]
    set zone [zone_of $zones {*}[lrange $location 0 1]]
    dict lappend by_zone [expr {$zone eq "" ? "macro" : $zone}] $location
  }
  set shares {}
  dict for {zone loads} $by_zone {
    foreach group [location_groups $loads $register_limit $register_span] {
      lappend shares $zone $group
    }
  }
  return $shares
}

proc hang_registers {driver_net share} {
  foreach load $share {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $driver_net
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
      hang_registers $net $share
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
    hang_registers $net $share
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
