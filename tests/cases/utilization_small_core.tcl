# Cuts the core of the floorplan down by a tenth in each direction, about its centre.
read_db $::env(CHECK_FLOORPLAN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin_x [expr {[$core dx] / 20}]
set margin_y [expr {[$core dy] / 20}]
$block setCoreArea [odb::new_Rect [expr {[$core xMin] + $margin_x}] [expr {[$core yMin] + $margin_y}] \
  [expr {[$core xMax] - $margin_x}] [expr {[$core yMax] - $margin_y}]]
set core [$block getCoreArea]
puts [format "utilization fault: core cut to %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
write_db $::env(FAULT_DB)
