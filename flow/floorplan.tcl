set build $::env(HCA_BUILD)
set platform $::env(FLOW_HOME)/platforms/sky130hd

# CELLS AND NETLIST
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $build/synth.v
link_design hca

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# OUTLINE
# The core holds the macros plus the cells at the starting utilization, and the die
# around it is 3:2. Core height solves (1.5 * (height + 2 * margin_y) - 2 * margin_x) * height = area.
set utilization 0.46
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set edge_channel 30.0
set row_gap 10.0
set band_shares {south 95 middle 130 north 55}
set minimum_street 60.0
set minimum_bands 120.0

set core_target [expr {$macro_area + $cell_area / $utilization}]
set skew [expr {3 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$skew + sqrt($skew * $skew + 6 * $core_target)) / 3}]

# A design too small for the macros gets the smallest outline that holds them.
set least_width [expr {3 * $macro_width + 2 * $edge_channel + 2 * $minimum_street}]
set least_height [expr {max(3 * $macro_height + $row_gap + $minimum_bands, ($least_width - $skew) / 1.5)}]
if {$core_height < $least_height} {
  puts [format "floorplan: WARNING cells need %.0f um of core height, the macros %.0f; utilization falls below %.2f" \
    $core_height $least_height $utilization]
  set core_height $least_height
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round((1.5 * $core_height + $skew) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
puts [format "floorplan: die %.2f x %.2f um (%.4f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]

# MACRO GRID
# Two vertical streets share the width left beside the edge channels. The height left beside the
# S/M gap is shared between the south band, the middle street and the north band.
set street [expr {($core_width - 3 * $macro_width - 2 * $edge_channel) / 2}]
set spare_height [expr {$core_height - 3 * $macro_height - $row_gap}]
set share_total [tcl::mathop::+ {*}[dict values $band_shares]]
set south [expr {$spare_height * [dict get $band_shares south] / $share_total}]
set middle [expr {$spare_height * [dict get $band_shares middle] / $share_total}]

# Macro edges are set against the global-route grid of 6.9 um from the die origin. Each top edge
# lies 0.8 um past a grid line and each left edge 3.68 um (8 sites), so that the gcells holding
# the pin faces lie mostly outside the macro. Where a face cuts a gcell near its far side, the
# gcell keeps almost no capacity and every pin in it overflows.
set gcell 6.9
proc on_grid {value offset} {
  global gcell
  return [expr {round(($value - $offset) / $gcell) * $gcell + $offset}]
}
# Streets take whole gcells, and the edge channels what is left, at least the channel width.
set street [expr {floor($street / $gcell) * $gcell}]
set first_column [on_grid [expr {$margin_x + ($core_width - 3 * $macro_width - 2 * $street) / 2}] 3.68]
set column_x {}
for {set column 0} {$column < 3} {incr column} {
  lappend column_x [expr {$first_column + $column * ($macro_width + $street)}]
}
set top_s [on_grid [expr {$margin_y + $south + $macro_height}] 0.8]
set top_m [expr {$top_s + ceil(($macro_height + $row_gap) / $gcell) * $gcell}]
set top_n [on_grid [expr {$top_m + $middle + $macro_height}] 0.8]
set row_s [expr {$top_s - $macro_height}]
set row_m [expr {$top_m - $macro_height}]
set row_n [expr {$top_n - $macro_height}]
set row_y [dict create S $row_s M $row_m N $row_n]
puts [format "floorplan: edge channels %.2f and %.2f um, streets %.2f, south band %.2f, S/M gap %.2f, middle street %.2f, north band %.2f" \
  [expr {$first_column - $margin_x}] [expr {$margin_x + $core_width - [lindex $column_x 2] - $macro_width}] \
  $street [expr {$row_s - $margin_y}] \
  [expr {$row_m - $top_s}] [expr {$row_n - $top_m}] [expr {$margin_y + $core_height - $top_n}]]

# MACROS
# Half A faces its port 0 down into the south band and half B, mirrored, up into the middle street,
# so their left faces (addr0[8:2], csb0, web0, clk0) open on the west channel or a street. The
# tables face port 0 down into the middle street and port 1 up into the north band. The west table
# is mirrored so that its port-0 side face opens on the west street, and only port 1's six side
# pins (addr1[6:2], csb1) on each of the two edge tables face an edge channel.
set macro_plan {
  u_sram_a0 0 S R0
  u_sram_a1 1 S R0
  u_sram_a2 2 S R0
  u_sram_b0 0 M MX
  u_sram_b1 1 M MX
  u_sram_b2 2 M MX
  u_table0  0 N MY
  u_table1  1 N R0
  u_table2  2 N R0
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

# ROWS AND TAPS
# Cells stay 2 um clear of every macro. The met4 pins on the wide faces and the met3 pins on the
# side faces are reached from above the rows, so a wider halo would only cost rows. The S/M gap
# takes no cells, only the tie wires of the unused ports and power.
set halo 2.0

# The rows through each S/M gap are cut at the column's halo before the taps go in, or tapcell
# fills the gap with taps that the blockage below then covers.
set gap_bottom [ord::microns_to_dbu [expr {$row_s + $macro_height}]]
set gap_top [ord::microns_to_dbu $row_m]
set cuts [lmap x $column_x {list [ord::microns_to_dbu [expr {$x - $halo}]] [ord::microns_to_dbu [expr {$x + $macro_width + $halo}]]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $gap_bottom || [$box yMin] >= $gap_top} continue
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set left [$box xMin]
  set right [$box xMax]
  set origin $left
  odb::dbRow_destroy $row
  set pieces {}
  foreach cut $cuts {
    lassign $cut cut_left cut_right
    lappend pieces [list $left [expr {$origin + (($cut_left - $origin) / $step) * $step}]]
    set left [expr {$origin + (($cut_right - $origin + $step - 1) / $step) * $step}]
  }
  lappend pieces [list $left $right]
  set index 0
  foreach piece $pieces {
    lassign $piece x1 x2
    set sites [expr {($x2 - $x1) / $step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site $x1 $y $orient HORIZONTAL $sites $step
    }
    incr index
  }
}

tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14
foreach x $column_x {
  create_blockage -region [list $x [expr {$row_s + $macro_height}] [expr {$x + $macro_width}] $row_m]
}

# STREET MOUTHS
# Where a street or an edge channel beside a macro row opens into a band, the wires from the side
# pins and the vertical buses meet. Soft blockages keep global placement from filling those ends.
set mouth_depth 20.0
set channel_edges [list $margin_x]
foreach x $column_x {
  lappend channel_edges $x [expr {$x + $macro_width}]
}
lappend channel_edges [expr {$margin_x + $core_width}]
set stacks [list [list $row_s [expr {$row_m + $macro_height}]] [list $row_n [expr {$row_n + $macro_height}]]]
foreach {left right} $channel_edges {
  set x1 [expr {$left == $margin_x ? $left : $left + $halo}]
  set x2 [expr {$right == $margin_x + $core_width ? $right : $right - $halo}]
  foreach stack $stacks {
    lassign $stack bottom top
    create_blockage -soft -region [list $x1 $bottom $x2 [expr {$bottom + $mouth_depth}]]
    create_blockage -soft -region [list $x1 [expr {$top - $mouth_depth}] $x2 $top]
  }
}

# FIXED PINS
# clk_core enters at the southwest corner and rst_core_n beside it. The other pins are placed by side
# once the cells have places.
place_pin -pin_name clk_core -layer met2 -location [list [expr {$margin_x + 5.29}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer met2 -location [list [expr {$margin_x + 10.35}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

write_db $build/floorplan.odb
