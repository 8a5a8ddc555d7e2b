# Sourced by place.tcl ahead of repair, with the design in $block.

proc clear_of_macros {block x y} {
  set keep [ord::microns_to_dbu 12.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $keep}]
    set x2 [expr {[$box xMax] + $keep}]
    set y1 [expr {[$box yMin] - $keep}]
    set y2 [expr {[$box yMax] + $keep}]
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set moves [list [list [expr {$x1 - $x}] 0] [list [expr {$x2 - $x}] 0] [list 0 [expr {$y1 - $y}]] [list 0 [expr {$y2 - $y}]]]
    set best [lindex [lsort -integer -index 2 [lmap move $moves {list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]}]] 0]
    set x [expr {$x + [lindex $best 0]}]
    set y [expr {$y + [lindex $best 1]}]
  }
  return [list $x $y]
}

# GROUPS BY LOCATION
# Loads {x y iterm} are cut along the longer side of their box until no group holds more than
# limit, with the cuts placed so that the groups come out nearly equal.
proc location_groups {loads limit} {
  set count [llength $loads]
  if {$count <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set parts [expr {int(ceil(double($count) / $limit))}]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [location_groups [lrange $sorted $cut end] $limit]]
}

proc load_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# BUFFER TREES
# Repair re-estimates a net's whole parasitics after each buffer it adds, which on the scan
# enable (over 11,000 loads) and the synchronized resets does not finish. These nets get a tree by
# location first: leaves of at most 24 loads, and at most 12 buffers on each net above them.
proc build_fanout_tree {block net} {
  set db [ord::get_db]
  set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
  set trunk_master [$db findMaster sky130_fd_sc_hd__buf_8]
  set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
      lappend loads [load_location $iterm]
    }
  }
  set level 0
  set limit 24
  set master $leaf_master
  set buffers 0
  while {[llength $loads] > $limit} {
    set next {}
    set index 0
    foreach group [location_groups $loads $limit] {
      set name fanout_${base}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $output
      set xs 0
      set ys 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $output
        incr xs $x
        incr ys $y
      }
      lassign [clear_of_macros $block [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [load_location [$buffer findITerm A]]
      incr index
      incr buffers
    }
    set loads $next
    incr level
    set limit 12
    set master $trunk_master
  }
  return [list $buffers $level]
}

set fanout_limit 100
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_limit} continue
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[[$iterm getInst] getMaster] isBlock]} {
      set clock 1
      break
    }
  }
  if {!$clock} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  set loads [llength [$net getITerms]]
  lassign [build_fanout_tree $block $net] buffers levels
  puts "fanout: [$net getName] with $loads pins gets $buffers buffers in $levels levels"
}
