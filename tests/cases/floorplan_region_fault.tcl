# Moves 200 members of the north band into the table street, halves the height of street_m2 with
# its members packed into the rest, and raises the top of the table street 20 um into row N.
read_db $::env(HCA_BUILD)/global_placed.odb
set block [ord::get_db_block]

# A region's box can't be removed, so the region is made again around its group.
proc set_box {region x1 y1 x2 y2} {
  set block [$region getBlock]
  set name [$region getName]
  set groups [$region getGroups]
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach group $groups {
    $region addGroup $group
  }
}

# MEMBERS OUTSIDE
set table [lindex [[$block findRegion table] getBoundaries] 0]
set street_y [expr {([$table yMin] + [$table yMax]) / 2}]
foreach inst [lrange [[$block findGroup north] getInsts] 0 199] {
  $inst setLocation [lindex [$inst getLocation] 0] $street_y
}

# DENSITY
set region [$block findRegion street_m2]
set box [lindex [$region getBoundaries] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
set top [expr {$y1 + ($y2 - $y1) / 2}]
set_box $region $x1 $y1 $x2 $top
foreach inst [[$block findGroup street_m2] getInsts] {
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  $inst setLocation $x [expr {min($y1 + ($y - $y1) / 2, $top - $height)}]
}

# MACRO OVERLAP
set region [$block findRegion table]
set box [lindex [$region getBoundaries] 0]
set_box $region [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] + [ord::microns_to_dbu 20.0]}]

write_db $::env(HCA_BUILD)/bad_regions.odb
