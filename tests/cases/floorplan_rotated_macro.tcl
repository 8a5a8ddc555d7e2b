# Turns the middle table from MX to R180 and moves est_data[0] to the north edge.
read_db $::env(HCA_BUILD)/global_placed.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*u_table1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
set pin [lindex [[$block findBTerm "est_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set shift [expr {[$die yMax] - [$box yMax]}]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]
write_db $::env(HCA_BUILD)/bad_placed.odb
