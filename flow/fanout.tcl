# Sourced by place.tcl ahead of repair, with the design in $block.

source [file join [file dirname [info script]] location.tcl]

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
      set output [odb::dbNet_create $block ${name}_out]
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
