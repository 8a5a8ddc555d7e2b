set build $::env(HCA_BUILD)
set flow [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/sky130hd

# CELLS AND NETLIST
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $build/synth.v
link_design hca

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO SIZE
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  }
}

# OUTLINE
# The outline was fixed at RTL freeze: 46% starting utilization for 0.4445 mm2 of cells, 3:2.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width 2325.76
set die_height 1550.40
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
puts [format "floorplan: die %.2f x %.2f um (%.4f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# MACRO GRID
# Bands south to north: the south band, the ray-buffer street between rows S and M, the table
# street between rows M and N, and the north band (doc/spec.rst, section Floorplan).
set south_band 100.0
set ray_street 110.6
set table_street 30.0

# Macro edges are set against the global-route grid of 6.9 um from the die origin. Each top edge
# lies 0.8 um past a grid line and each left edge 3.68 um (8 sites), so that the gcells holding
# the pin faces lie mostly outside the macro. Where a face cuts a gcell near its far side, the
# gcell keeps almost no capacity and every pin in it overflows.
set gcell 6.9
proc on_grid {value offset} {
  global gcell
  return [expr {round(($value - $offset) / $gcell) * $gcell + $offset}]
}
set street [expr {floor(($core_width - 3 * $macro_width - 40.0) / 2 / $gcell) * $gcell}]
set first_column [on_grid [expr {$margin_x + ($core_width - 3 * $macro_width - 2 * $street) / 2}] 3.68]
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$first_column + $column * ($macro_width + $street)}]
}
set top_s [on_grid [expr {$margin_y + $south_band + $macro_height}] 0.8]
set top_m [on_grid [expr {$top_s + $ray_street + $macro_height}] 0.8]
set top_n [on_grid [expr {$top_m + $table_street + $macro_height}] 0.8]
set row_s [expr {$top_s - $macro_height}]
set row_m [expr {$top_m - $macro_height}]
set row_n [expr {$top_n - $macro_height}]
set row_y [dict create S $row_s M $row_m N $row_n]
set core_top [expr {$margin_y + $core_height}]
set core_right [expr {$margin_x + $core_width}]
puts [format "floorplan: edge channels %.2f and %.2f um, streets %.2f, south band %.2f, ray-buffer street %.2f, table street %.2f, north band %.2f" \
  [expr {$first_column - $margin_x}] [expr {$core_right - [lindex $column_x 2] - $macro_width}] \
  $street [expr {$row_s - $margin_y}] [expr {$row_m - $top_s}] [expr {$row_n - $top_m}] [expr {$core_top - $top_n}]]

# MACROS
# The two ray-buffer halves face their port 0 across the ray-buffer street, half A from below (MX)
# and half B from above (R0), so one write bus and the read captures share the street. The tables
# face port 0 north to the host logic and port 1 into the table street. Port 0's side pins look
# west and port 1's east, into a street or an edge channel in every column.
set macro_plan {
  u_sram_a0 0 S MX
  u_sram_a1 1 S MX
  u_sram_a2 2 S MX
  u_sram_b0 0 M R0
  u_sram_b1 1 M R0
  u_sram_b2 2 M R0
  u_table0  0 N MX
  u_table1  1 N MX
  u_table2  2 N MX
}
foreach {pattern column row orientation} $macro_plan {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${pattern}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [lindex $column_x $column] [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place in the plan"
  }
}

set street_1 [list [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1]]
set street_2 [list [expr {[lindex $column_x 1] + $macro_width}] [lindex $column_x 2]]

# ROWS AND TAPS
# Cells stay 2 um clear of every macro. The met4 pins on the wide faces and the met3 pins on the
# side faces are reached from above the rows, so a wider halo would only cost rows.
set halo 2.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# REGIONS
# Regions are the macro-free rectangles of the bands and streets, since the placer takes a region
# as its bounding box and does not see the macros inside it. The units take regions along the data
# flow: the input stage in the south band under the estimator pins, the forward pass from the south
# band up the streets beside row S into the ray-buffer street, the ray buffer and the backward pass
# from there up the streets beside row M, the classifier beside row N and in the table street, the
# output stage in the table street, and the host interface with the tables' port 0 in the north
# band. The edge channels stay outside every region, for the clock trunk, ties and spares.
source $flow/units.tcl
set target_density 0.615
lassign $street_1 street_1_west street_1_east
lassign $street_2 street_2_west street_2_east
set region_plan [list \
  south    [list $margin_x $margin_y $core_right $row_s] \
  street_s1 [list $street_1_west $row_s $street_1_east $top_s] \
  street_s2 [list $street_2_west $row_s $street_2_east $top_s] \
  ray      [list $margin_x $top_s $core_right $row_m] \
  street_m1 [list $street_1_west $row_m $street_1_east $top_m] \
  street_m2 [list $street_2_west $row_m $street_2_east $top_m] \
  table    [list $margin_x $top_m $core_right $row_n] \
  street_n1 [list $street_1_west $row_n $street_1_east $top_n] \
  street_n2 [list $street_2_west $row_n $street_2_east $top_n] \
  north    [list $margin_x $top_n $core_right $core_top]]
set unit_regions {
  input    {south}
  host     {north}
  output   {table}
  forward  {south street_s1 street_s2 ray}
  raybuf   {ray street_m1 street_m2}
  classify {street_n1 street_n2 table street_m1}
}
# The forward pass leaves a fifth of the ray-buffer street to the read path and the backward pass.
set unit_caps {
  forward {ray 0.78}
}

set units [assign_units $block]

# The tables' port 0 faces the north band, so the cells on its pins join the host there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match "*u_table*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![regexp {^[a-z]+0(\[|$)} [[$iterm getMTerm] getName]]} continue
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        dict set units [[$other getInst] getName] host
      }
    }
  }
}

# A first global placement, without regions, shows where each unit's cells lie by their
# connections. Its positions serve only to choose the regions.
global_placement -skip_io -density 0.55

foreach {name box} $region_plan {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  odb::dbGroup_create $region $name
}
fill_regions $block $units $unit_regions $unit_caps $target_density

report_regions $block

# FIXED PINS
# clk_core enters at the southwest corner and rst_core_n beside it. The other pins are placed by side
# once the cells have places.
place_pin -pin_name clk_core -layer met2 -location [list [expr {$margin_x + 5.29}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer met2 -location [list [expr {$margin_x + 10.35}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

write_db $build/floorplan.odb
