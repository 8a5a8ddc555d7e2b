# Sourced by cts.tcl before the tree is built, with the design in $block.

# GATE COPIES
# A clock gate whose registers lie in several regions gets a copy in each further region, placed
# among that region's registers, so that every gate drives the leaf level of one region. The
# copies share the gate's enable and test enable.
set db [ord::get_db]
set gate_copies 0
set split_gates 0
foreach inst [$block getInsts] {
  if {![string match "sky130_fd_sc_hd__*dlclkp_*" [[$inst getMaster] getName]]} continue
  set output_net [[$inst findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue
  set loads [dict create]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} continue
    dict lappend loads [$group getName] $iterm
  }
  if {[dict size $loads] < 2} continue
  incr split_gates

  # The gate itself stays with the largest share of its registers.
  set ranked [lsort -integer -decreasing -index 1 [lmap {region iterms} $loads {list $region [llength $iterms]}]]
  set home [lindex $ranked 0 0]
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] removeInst $inst
  }
  [$block findGroup $home] addInst $inst
  foreach entry [lrange $ranked 1 end] {
    set region [lindex $entry 0]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output_net getName]_$region"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set xs {}
    set ys {}
    foreach iterm [dict get $loads $region] {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$block findGroup $region] addInst $copy
    incr gate_copies
  }
}
global_connect
puts "clock gates: $gate_copies copies for $split_gates gates whose registers span regions"
