# CHANNEL GEOMETRY
# Street centres west to east (west edge channel, the two streets, east edge channel) and band
# centres south to north, from the zones that the macros leave.
proc channel_centres {zones} {
  set streets {}
  foreach name {west_s street_s1 street_s2 east_s} {
    lassign [dict get $zones $name] x1 y1 x2 y2
    lappend streets [expr {($x1 + $x2) / 2}]
  }
  set bands {}
  foreach name {south ray table north} {
    lassign [dict get $zones $name] x1 y1 x2 y2
    lappend bands [expr {($y1 + $y2) / 2}]
  }
  return [list $streets $bands]
}

# A fractional index lies between two neighbouring centres.
proc between {centres index} {
  set low [expr {int(floor($index))}]
  set high [expr {min($low + 1, [llength $centres] - 1)}]
  set part [expr {$index - $low}]
  return [expr {round([lindex $centres $low] * (1.0 - $part) + [lindex $centres $high] * $part)}]
}

proc crosses_macro {x1 y1 x2 y2} {
  global macro_boxes
  foreach box $macro_boxes {
    if {min($x1, $x2) < [$box xMax] && max($x1, $x2) > [$box xMin] &&
        min($y1, $y2) < [$box yMax] && max($y1, $y2) > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Wire length between two points through the channels: Manhattan where one of the two L-shaped
# routes passes no macro, otherwise the shorter detour through a band or a street centre.
proc route_length {a b} {
  global channel_streets channel_bands
  lassign $a xa ya
  lassign $b xb yb
  set direct [expr {abs($xa - $xb) + abs($ya - $yb)}]
  if {!([crosses_macro $xa $ya $xa $yb] || [crosses_macro $xa $yb $xb $yb]) ||
      !([crosses_macro $xa $ya $xb $ya] || [crosses_macro $xb $ya $xb $yb])} {
    return $direct
  }
  set best [expr {$direct * 3}]
  foreach y $channel_bands {
    set best [expr {min($best, abs($xa - $xb) + abs($ya - $y) + abs($y - $yb))}]
  }
  foreach x $channel_streets {
    set best [expr {min($best, abs($ya - $yb) + abs($xa - $x) + abs($x - $xb))}]
  }
  return $best
}

proc add_buffer {name master input_net location} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  place_cell $inst [clear_of_macros $block {*}$location]
  return $inst
}

# TRUNK
# The pin buffer drives the first trunk level over one spine, from the pin to the junction of
# the first street and the ray band. Each first-level buffer there drives its own branch to one
# or two junctions of the streets and bands, so that no far branch carries the wire of another,
# and at each junction second-level buffers drive the zone taps nearest to it. Junctions are
# given as street and band indices into the channel centres, west to east and south to north.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_plan {
  trunk_south     pin              1    0
  trunk_west      pin              1    1
  trunk_north     pin              1    1
  trunk_ray_east  pin              1    1
  trunk_east      pin              1    1
  trunk_far_east  pin              1    1
  south_west      trunk_south      0.5  0
  south_east      trunk_south      2    0
  ray_west        trunk_west       1    1
  table_west      trunk_north      1    2
  north_west      trunk_north      1    3
  ray_east        trunk_ray_east   2    1
  table_east      trunk_east       2    2
  north_east      trunk_far_east   2    2.15
}

set branch_limit 6
set branch_span [ord::microns_to_dbu 800.0]

proc build_trunk {port_net taps} {
  global block trunk_master trunk_plan zones channel_streets channel_bands branch_limit branch_span
  lassign [channel_centres $zones] channel_streets channel_bands
  set core [$block getCoreArea]

  # Pin buffer on the first row above the pin
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]]
  set pin_location [list [expr {max([lindex $pin_location 0], [$core xMin] + [$trunk_master getWidth] / 2)}] [$core yMin]]
  set root_net [odb::dbNet_create $block clk_core_root]
  $root_net setSigType CLOCK
  set pin_buffer [odb::dbInst_create $block $trunk_master clk_core_pin_buffer]
  [$pin_buffer findITerm A] connect $port_net
  [$pin_buffer findITerm X] connect $root_net
  place_cell $pin_buffer $pin_location

  set hubs [dict create pin [list $pin_buffer $root_net $pin_location]]
  set seeds {}
  foreach {name parent street band} $trunk_plan {
    set location [list [between $channel_streets $street] [between $channel_bands $band]]
    if {$parent eq "pin"} {
      set inst [add_buffer clk_core_$name $trunk_master $root_net $location]
      dict set hubs $name [list $inst [[$inst findITerm X] getNet] $location]
    } else {
      dict set seeds $name [list $parent $location]
    }
  }

  # Taps by their nearest second-level junction
  set by_seed [dict create]
  foreach entry $taps {
    lassign $entry tap location box
    set nearest ""
    set best 0
    dict for {name seed} $seeds {
      set distance [route_length $location [lindex $seed 1]]
      if {$nearest eq "" || $distance < $best} {
        set nearest $name
        set best $distance
      }
    }
    dict lappend by_seed $nearest [list {*}$location [list $tap $box]]
  }

  # Second level: at each junction one buffer for every group of at most branch_limit taps,
  # so that each branch net carries its own taps' wire only. Each tap stands at the corner of
  # its drivers' box that faces the junction, so that the branch ends where the tap's net begins.
  dict for {name entries} $by_seed {
    lassign [dict get $seeds $name] parent location
    set parent_net [lindex [dict get $hubs $parent] 1]
    set index 0
    foreach group [location_groups $entries $branch_limit $branch_span] {
      set inst [add_buffer clk_core_${name}_$index $trunk_master $parent_net $location]
      set net [[$inst findITerm X] getNet]
      dict set hubs ${name}_$index [list $inst $net $location]
      lassign $location hub_x hub_y
      foreach entry $group {
        lassign [lindex $entry 2] tap box
        set input [$tap findITerm A]
        $input disconnect
        $input connect $net
        lassign $box x1 y1 x2 y2
        set facing [list [expr {min(max($hub_x, $x1), $x2)}] [expr {min(max($hub_y, $y1), $y2)}]]
        place_cell $tap [clear_of_macros $block {*}$facing]
      }
      incr index
    }
  }

  set trunk_nets [list [$port_net getName]]
  dict for {name hub} $hubs {
    lappend trunk_nets [[lindex $hub 1] getName]
  }
  return $trunk_nets
}

# BALANCE
# Each trunk buffer, tap and driver is given, top down, the weakest master that keeps the
# latest leaf below it at or before the latest leaf of the whole tree, so that early branches
# are slowed to the latest. Arrivals are the timer's late rising arrivals at the leaf outputs.
# A change of master drops the parasitics of the cell's nets, so every trial master is tried on
# a whole level at once and the parasitics are estimated again after each.
set balance_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1}
set balance_gates {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}
set balance_slew 0.6
# Slowed branches stop 30 ps short of the target, since weak cells gain the most delay when
# later legalization lengthens their nets.
set balance_margin -0.03

proc tree_children {inst} {
  set children {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [clock_loads [$output getNet]] {
      set child [$iterm getInst]
      if {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|sdlclkp|dlclkp)_} [[$child getMaster] getName]]} {
        lappend children $child
      }
    }
  }
  return $children
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

proc latest_arrival {names} {
  set latest 0.0
  foreach name $names {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  return $latest
}

proc output_slew {inst} {
  set pin [output_pin $inst]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc short_name {master} {
  return [string map {sky130_fd_sc_hd__ ""} $master]
}

proc balance_tree {pin_buffer} {
  global balance_buffers balance_gates balance_slew balance_margin block
  # Levels below the pin buffer, and the names of the leaf outputs under each cell
  set levels {}
  set level [tree_children $pin_buffer]
  while {[llength $level]} {
    lappend levels [lmap inst $level {$inst getName}]
    set next {}
    foreach inst $level {
      lappend next {*}[tree_children $inst]
    }
    set level $next
  }
  set below [dict create]
  foreach name [lindex $levels end] {
    dict set below $name [list [get_full_name [output_pin [$block findInst $name]]]]
  }
  for {set depth [expr {[llength $levels] - 2}]} {$depth >= 0} {incr depth -1} {
    foreach name [lindex $levels $depth] {
      set pins {}
      foreach child [tree_children [$block findInst $name]] {
        lappend pins {*}[dict get $below [$child getName]]
      }
      dict set below $name $pins
    }
  }
  set all_pins [concat {*}[lmap name [lindex $levels end] {dict get $below $name}]]

  set changed 0
  set target [latest_arrival $all_pins]
  foreach level [lrange $levels 0 end-1] {
    set open {}
    set best [dict create]
    foreach name $level {
      set late [latest_arrival [dict get $below $name]]
      if {$target - $late >= 0.05} {
        lappend open $name
        dict set best $name [list [[[$block findInst $name] getMaster] getName] $late]
      }
    }
    if {![llength $open]} continue
    # Only weaker masters, which are also narrower, so that the placement stays legal.
    foreach kind {buffer gate} candidates [list $balance_buffers $balance_gates] {
      set names [lmap name $open {
        expr {[string match *dlclkp* [lindex [dict get $best $name] 0]] == ($kind eq "gate") ? $name : [continue]}
      }]
      if {![llength $names]} continue
      set originals [dict create]
      foreach name $names {
        dict set originals $name [lindex [dict get $best $name] 0]
      }
      foreach candidate $candidates {
        set trial {}
        foreach name $names {
          set original [dict get $originals $name]
          if {[lsearch -exact $candidates $candidate] > [lsearch -exact $candidates $original]} {
            replace_cell $name $candidate
            lappend trial $name
          }
        }
        if {![llength $trial]} continue
        estimate_parasitics -placement
        foreach name $trial {
          set late [latest_arrival [dict get $below $name]]
          set slew [output_slew [$block findInst $name]]
          if {$late <= $target + $balance_margin && $slew <= $balance_slew && $late > [lindex [dict get $best $name] 1]} {
            dict set best $name [list $candidate $late]
          }
        }
        foreach name $trial {
          replace_cell $name [dict get $originals $name]
        }
      }
    }
    set originals [dict create]
    foreach name $open {
      lassign [dict get $best $name] master late
      set inst [$block findInst $name]
      dict set originals $name [[$inst getMaster] getName]
      if {$master ne [[$inst getMaster] getName]} {
        puts [format "balance: %s %s to %s, latest leaf %.3f ns (target %.3f)" $name \
          [short_name [[$inst getMaster] getName]] [short_name $master] $late $target]
        replace_cell $name $master
        incr changed
      }
    }
    estimate_parasitics -placement

    # The masters were chosen with the whole level on one trial master. A cell whose leaves now
    # pass the target goes one master stronger, until none does.
    for {set pass 0} {$pass < 4} {incr pass} {
      set late_cells {}
      foreach name $open {
        if {[latest_arrival [dict get $below $name]] > $target + 0.005 &&
            [[[$block findInst $name] getMaster] getName] ne [dict get $originals $name]} {
          lappend late_cells $name
        }
      }
      if {![llength $late_cells]} break
      foreach name $late_cells {
        set master [[[$block findInst $name] getMaster] getName]
        set candidates [expr {[string match *dlclkp* $master] ? $balance_gates : $balance_buffers}]
        set stronger [lindex $candidates [expr {[lsearch -exact $candidates $master] - 1}]]
        puts [format "balance: %s back to %s" $name [short_name $stronger]]
        replace_cell $name $stronger
      }
      estimate_parasitics -placement
    }
  }
  set arrivals [lmap name $all_pins {get_property [get_pins $name] arrival_max_rise}]
  puts [format "balance: %d cells resized, leaves from %.3f to %.3f ns" $changed \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Tree cells keep their places through the repair steps, whose legalization would otherwise
# lengthen the nets of the weak cells that balancing chose.
proc fix_tree {inst} {
  $inst setPlacementStatus FIRM
  foreach child [tree_children $inst] {
    fix_tree $child
  }
}
