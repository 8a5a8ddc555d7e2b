# Moves 8,000 cells of the ray-buffer street into the street east of the middle column of row M.
read_db $::env(HCA_BUILD)/global_placed.odb
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] .. .. flow zones.tcl]

set zones [zone_plan $block]
lassign [dict get $zones street_m2] x1 y1 x2 y2
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 8000} break
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[zone_of $zones {*}[inst_centre $inst]] ne "ray"} continue
  $inst setLocation [expr {$x1 + ($moved * 9173) % ($x2 - $x1 - 10000)}] [expr {$y1 + ($moved * 7919) % ($y2 - $y1 - 10000)}]
  incr moved
}
puts "zone fault: $moved cells moved into street_m2"
write_db $::env(HCA_BUILD)/bad_zones.odb
