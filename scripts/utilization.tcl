set build [expr {[info exists ::env(HCA_BUILD)] ? $::env(HCA_BUILD) : "build/hca"}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$build/synth.v"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/floorplan.odb"}]
set final_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
foreach file [list $netlist $floorplan_db $final_db] {
  if {![file readable $file]} {
    puts "utilization: cannot read $file"
    puts "UTILIZATION FAIL"
    exit 1
  }
}
set target 46.0
set tolerance 0.5

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Core less macro footprints in um2, and the number of macros
proc free_area {block} {
  set core [$block getCoreArea]
  set free [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - [area [$inst getMaster]]}]
      incr macros
    }
  }
  return [list $free $macros]
}

# SYNTHESIZED CELL AREA
# The LEF footprint of each standard cell equals its Liberty area in this library, so the netlist
# is linked without Liberty and the warnings about that are suppressed.
suppress_message ORD 2011
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $netlist
link_design hca
set synthesized 0.0
set synthesized_count 0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  } else {
    set synthesized [expr {$synthesized + [area [$inst getMaster]]}]
    incr synthesized_count
  }
}

# FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
lassign [free_area $floorplan_block] free floorplan_macros
puts [format "utilization: core less %d macro footprints %.0f um2 in %s" $floorplan_macros $free $floorplan_db]

# FINAL CELL AREA
# Fill, decap and tap cells are left out, and the figure with taps is given beside it.
set final [odb::dbDatabase_create]
odb::read_db $final $final_db
set final_block [[$final getChip] getBlock]
set excluded {fill {} decap {} tap {}}
set final_cells 0.0
set final_count 0
set tap_area 0.0
foreach inst [$final_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[regexp {__fill_[0-9]+$} $name]} {
    dict lappend excluded fill $name
  } elseif {[regexp {__(decap|lpflow_decapkapwr)_[0-9]+$} $name]} {
    dict lappend excluded decap $name
  } elseif {[regexp {__(tap|tapvgnd|tapvgnd2|tapvpwrvgnd)_[0-9]$} $name]} {
    dict lappend excluded tap $name
    set tap_area [expr {$tap_area + [area $master]}]
  } else {
    set final_cells [expr {$final_cells + [area $master]}]
    incr final_count
  }
}
lassign [free_area $final_block] final_free final_macros

# RESULT
set failed 0
set starting [expr {$free > 0 ? 100.0 * $synthesized / $free : 0.0}]
set starting_ok [expr {$free > 0 && $synthesized_count > 0 && $macro_count == $floorplan_macros && abs($starting - $target) <= $tolerance}]
puts [format "utilization: starting %.2f%% (%.1f%% to %.1f%%), %d synthesized cells of %.0f um2 in %s, %d macros" \
  $starting [expr {$target - $tolerance}] [expr {$target + $tolerance}] $synthesized_count $synthesized $netlist $macro_count]
if {!$starting_ok} {
  set failed 1
}
if {$macro_count != $floorplan_macros} {
  puts "utilization: the netlist holds $macro_count macros and the floorplan $floorplan_macros"
}
if {abs($final_free - $free) > 1.0 || $final_macros != $floorplan_macros} {
  puts [format "utilization: the final core less %d macros is %.0f um2 against %.0f um2 in the floorplan" \
    $final_macros $final_free $free]
  set failed 1
}
if {$final_count == 0} {
  puts "utilization: no standard cells in $final_db"
  set failed 1
}
foreach kind {fill decap tap} {
  set names [dict get $excluded $kind]
  set masters {}
  foreach name $names {
    dict incr masters $name
  }
  set counts [join [lmap {name count} [lsort -stride 2 $masters] {format "%s %d" $name $count}] ", "]
  puts [format "utilization: excluded %d %s cells%s" [llength $names] $kind [expr {$counts eq "" ? "" : " ($counts)"}]]
}
if {$free > 0} {
  puts [format "utilization: final %.2f%%, %d cells of %.0f um2 in %s (no limit)" \
    [expr {100.0 * $final_cells / $free}] $final_count $final_cells $final_db]
  puts [format "utilization: final with taps %.2f%%" [expr {100.0 * ($final_cells + $tap_area) / $free}]]
}
puts [expr {$failed ? "UTILIZATION FAIL" : "UTILIZATION PASS"}]
exit $failed
