# Sourced by the placement and tree stages, with the design in $block.

# CHANNEL LENGTH
# Signals cannot cross a macro below met5, so a route between two points on either side of a macro
# row runs through a street, and one between two points beside one macro row, on either side of a
# macro column, runs through a band. Lengths are in dbu.
proc channel_plan {block} {
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set columns [lsort -unique -integer -index 0 $columns]
  set rows [lsort -unique -integer -index 0 $rows]
  set core [$block getCoreArea]
  set streets {}
  set edge [$core xMin]
  foreach column $columns {
    lappend streets [list $edge [lindex $column 0]]
    set edge [lindex $column 1]
  }
  lappend streets [list $edge [$core xMax]]
  set bands {}
  set edge [$core yMin]
  foreach row $rows {
    lappend bands [list $edge [lindex $row 0]]
    set edge [lindex $row 1]
  }
  lappend bands [list $edge [$core yMax]]
  return [dict create columns $columns rows $rows streets $streets bands $bands]
}

proc span_distance {value interval} {
  lassign $interval low high
  return [expr {$value < $low ? $low - $value : ($value > $high ? $value - $high : 0)}]
}

proc spans_any {low high intervals} {
  foreach interval $intervals {
    if {$low < [lindex $interval 1] && $high > [lindex $interval 0]} { return 1 }
  }
  return 0
}

proc within_one {low high intervals} {
  foreach interval $intervals {
    if {$low >= [lindex $interval 0] && $high <= [lindex $interval 1]} { return 1 }
  }
  return 0
}

proc channel_length {plan x1 y1 x2 y2} {
  set dx [expr {abs($x2 - $x1)}]
  set dy [expr {abs($y2 - $y1)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  if {[spans_any $low_y $high_y [dict get $plan rows]] && [spans_any $low_x $high_x [dict get $plan columns]] == 0} {
    return [expr {$dx + $dy}]
  }
  if {[spans_any $low_y $high_y [dict get $plan rows]] && ![within_one $low_x $high_x [dict get $plan streets]]} {
    set best -1
    foreach street [dict get $plan streets] {
      set way [expr {[span_distance $x1 $street] + [span_distance $x2 $street]}]
      if {$best < 0 || $way < $best} { set best $way }
    }
    return [expr {$dy + max($best, $dx)}]
  }
  if {[within_one $low_y $high_y [dict get $plan rows]] && [spans_any $low_x $high_x [dict get $plan columns]]} {
    set best -1
    foreach band [dict get $plan bands] {
      set way [expr {[span_distance $y1 $band] + [span_distance $y2 $band]}]
      if {$best < 0 || $way < $best} { set best $way }
    }
    return [expr {$dx + max($best, $dy)}]
  }
  return [expr {$dx + $dy}]
}

# Sum of channel lengths from a point to every other pin on the cell's signal nets. Nets of more
# than 24 pins are buffered later and say little about where the cell belongs.
proc star_length {plan inst x y} {
  set total 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 24} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] ok px py
      if {!$ok} continue
      incr total [channel_length $plan $x $y $px $py]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        incr total [channel_length $plan $x $y [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $total
}

# CELLS OVER MACROS
# Repair buffers a long wire along its straight line, across the macros, and legalizing puts each
# buffer in the row nearest to it, which can lie on the far side of a macro from its nets. So every
# movable cell over a macro goes first to the macro edge, street or band side, where its nets run
# shortest through the channels.
proc move_off_macros {block} {
  set plan [channel_plan $block]
  set halo [ord::microns_to_dbu 2.5]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $boxes {
      if {$x <= [$macro xMin] || $x >= [$macro xMax] || $y <= [$macro yMin] || $y >= [$macro yMax]} continue
      set width [$master getWidth]
      set height [$master getHeight]
      set best ""
      foreach candidate [list \
          [list [expr {[$macro xMin] - $halo - $width / 2}] $y] \
          [list [expr {[$macro xMax] + $halo + $width / 2}] $y] \
          [list $x [expr {[$macro yMin] - $halo - $height / 2}]] \
          [list $x [expr {[$macro yMax] + $halo + $height / 2}]]] {
        set length [star_length $plan $inst {*}$candidate]
        if {$best eq "" || $length < [lindex $best 0]} {
          set best [list $length {*}$candidate]
        }
      }
      lassign $best length new_x new_y
      $inst setLocation [expr {$new_x - $width / 2}] [expr {$new_y - $height / 2}]
      incr moved
      break
    }
  }
  return $moved
}

# CELLS BETWEEN BANDS
# The placer sees no macro, so a cell whose nets join two bands can sit in the middle of a band,
# where every such net crosses a macro. A cell in a band beside a macro column moves to the nearer
# street edge at the same height when that shortens its nets through the channels by a quarter.
proc pull_to_streets {block} {
  set plan [channel_plan $block]
  set columns [dict get $plan columns]
  set bands [dict get $plan bands]
  set margin [ord::microns_to_dbu 2.5]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER NONE UNPLACED}} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column ""
    foreach interval $columns {
      if {$x > [lindex $interval 0] && $x < [lindex $interval 1]} { set column $interval }
    }
    if {$column eq "" || ![within_one $y $y $bands]} continue
    set band_low 0
    set band_high 0
    foreach band $bands {
      if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} { lassign $band band_low band_high }
    }
    set leaves 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 24 || $leaves} continue
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] ok px py
        if {$ok && ($py < $band_low || $py > $band_high)} {
          set leaves 1
          break
        }
      }
      if {[llength [$net getBTerms]]} { set leaves 1 }
    }
    if {!$leaves} continue
    set here [star_length $plan $inst $x $y]
    if {$here == 0} continue
    set best ""
    foreach street_x [list [expr {[lindex $column 0] - $margin}] [expr {[lindex $column 1] + $margin}]] {
      set length [star_length $plan $inst $street_x $y]
      if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $street_x]
      }
    }
    lassign $best length street_x
    if {$length < $::pull_ratio * $here} {
      $inst setLocation [expr {$street_x - [$master getWidth] / 2}] [$box yMin]
      incr moved
    }
  }
  return $moved
}

# BRIDGES
# Global routing searches for a detour only near a net's box, so a net whose pins lie on either
# side of a macro row with no street between them, or on either side of a macro column with no
# band between them, is routed across the macro. Such a net gets a buffer in the nearest street
# or band, which drives the pins that the detour serves.
# Macro pins lie just inside the macro outline, so rows and columns are taken 4 um narrower here.
proc crossing {plan x1 y1 x2 y2} {
  set inset [ord::microns_to_dbu 4.0]
  set rows [lmap row [dict get $plan rows] {list [expr {[lindex $row 0] + $inset}] [expr {[lindex $row 1] - $inset}]}]
  set columns [lmap column [dict get $plan columns] {list [expr {[lindex $column 0] + $inset}] [expr {[lindex $column 1] - $inset}]}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  if {[spans_any $low_y $high_y $rows] && [spans_any $low_x $high_x $columns]
      && ![spans_any $low_x $high_x [dict get $plan streets]]} {
    return row
  }
  if {[within_one $low_y $high_y $rows] && [spans_any $low_x $high_x $columns]} {
    return column
  }
  return ""
}

proc nearest_interval {values intervals} {
  set best ""
  foreach interval $intervals {
    set way 0
    foreach value $values {
      incr way [span_distance $value $interval]
    }
    if {$best eq "" || $way < [lindex $best 0]} {
      set best [list $way $interval]
    }
  }
  return [lindex $best 1]
}

proc clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

proc bridge_crossings {block master_name prefix} {
  set plan [channel_plan $block]
  set master [[ord::get_db] findMaster $master_name]
  set margin [ord::microns_to_dbu 6.0]
  set bridges 0
  set skipped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    set driver ""
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock 1 }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {$clock || $driver eq "" || ![llength $loads]} continue
    lassign $driver driver_iterm driver_x driver_y
    set far {}
    set kind ""
    foreach load $loads {
      lassign $load iterm x y
      set crossed [crossing $plan $driver_x $driver_y $x $y]
      if {$crossed ne ""} {
        lappend far $load
        if {$kind eq ""} { set kind $crossed }
      }
    }
    if {![llength $far]} continue
    if {[llength [$net getBTerms]]} {
      incr skipped
      continue
    }
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach load $far {
      lappend xs [lindex $load 1]
      lappend ys [lindex $load 2]
    }
    if {$kind eq "row"} {
      lassign [nearest_interval $xs [dict get $plan streets]] street_low street_high
      set x [clamp $driver_x [expr {$street_low + $margin}] [expr {$street_high - $margin}]]
      set far_y [expr {([tcl::mathop::+ {*}$ys] - $driver_y) / [llength $far]}]
      set row ""
      foreach interval [dict get $plan rows] {
        lassign $interval low high
        set between [expr {$far_y > $driver_y ? $high > $driver_y && $low < $far_y : $low < $driver_y && $high > $far_y}]
        if {$between && ($row eq "" || abs(($low + $high) / 2 - $driver_y) < abs(([lindex $row 0] + [lindex $row 1]) / 2 - $driver_y))} {
          set row $interval
        }
      }
      if {$row eq ""} {
        set row [nearest_interval [list $driver_y] [dict get $plan rows]]
      }
      set y [clamp $driver_y [expr {[lindex $row 0] + $margin}] [expr {[lindex $row 1] - $margin}]]
    } else {
      lassign [nearest_interval $ys [dict get $plan bands]] band_low band_high
      set y [clamp $driver_y [expr {$band_low + $margin}] [expr {$band_high - $margin}]]
      set x $driver_x
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$bridges]
    set output [odb::dbNet_create $block ${prefix}_net_$bridges]
    foreach iterm [$buffer getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      } else {
        $iterm connect $output
      }
    }
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr bridges
  }
  return [list $bridges $skipped]
}
