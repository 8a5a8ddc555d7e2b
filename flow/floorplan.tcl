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
# The die is larger than the specification's die-area goal, which the block misses and lists. On
# the outline fixed at RTL freeze the channels below met5 could not carry the netlist's wire.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width 2533.68
set die_height 1689.12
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
set south_band 47.0
set ray_street 130.0
set table_street 110.0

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

# KEEP-OUTS
# Two clusters left global routing over the middle column's macros: the host register file and
# the configuration copies in the north band above the column's east half, and the phase filter's
# first iteration at the west end of the table street (runs/floorplan_r3.rst). No rows stand
# under these boxes, so the placer spreads that logic into the streets and the outer columns.
set middle [lindex $column_x 1]
set keep_outs [list \
  [expr {$middle + 0.545 * $macro_width}] $top_n [expr {$middle + $macro_width}] $core_top \
  $middle $top_m [expr {$middle + 0.325 * $macro_width}] $row_n]
# Corner keep-outs: routes turn round the macro corners that face a street, and the router's last
# violations gathered at two of them, among cells packed at 74 to 86% of the rows (runs/route_r10.rst).
set corner 30.0
foreach {pattern column row orientation} $macro_plan {
  set x_low [lindex $column_x $column]
  set x_high [expr {$x_low + $macro_width}]
  set y_low [dict get $row_y $row]
  set y_high [expr {$y_low + $macro_height}]
  set sides {}
  if {$column < 2} { lappend sides $x_high [expr {$x_high + $corner}] }
  if {$column > 0} { lappend sides [expr {$x_low - $corner}] $x_low }
  foreach {box_x1 box_x2} $sides {
    lappend keep_outs $box_x1 [expr {$y_low - $corner}] $box_x2 $y_low
    lappend keep_outs $box_x1 $y_high $box_x2 [expr {$y_high + $corner}]
  }
}
foreach {x1 y1 x2 y2} $keep_outs {
  set box_x1 [expr {round($x1 * $dbu)}]
  set box_y1 [expr {round($y1 * $dbu)}]
  set box_x2 [expr {round($x2 * $dbu)}]
  set box_y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $box_y1 || [$box yMin] >= $box_y2 || [$box xMax] <= $box_x1 || [$box xMin] >= $box_x2} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x [$box xMin]
    set row_y [$box yMin]
    set west_sites [expr {($box_x1 - $row_x) / $pitch}]
    set east_x [expr {$row_x + (($box_x2 - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {([$box xMax] - $east_x) / $pitch}]
    odb::dbRow_destroy $row
    if {$west_sites * $pitch >= 14 * $dbu} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites * $pitch >= 14 * $dbu} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
  odb::dbBlockage_create $block $box_x1 $box_y1 $box_x2 $box_y2
}
puts [format "floorplan: %d keep-outs" [expr {[llength $keep_outs] / 4}]]

# ROWS AND TAPS
# Cells stay 2 um clear of every macro. The met4 pins on the wide faces and the met3 pins on the
# side faces are reached from above the rows, so a wider halo would only cost rows.
set halo 2.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# ZONES
# Cells are placed without regions. Held to regions by unit, they took 4.33 m of wire against
# 2.63 m placed freely, so the channels are zones that the reports and the clock tree count by.
source $flow/zones.tcl
report_zones $block

# FIXED PINS
# clk_core enters at the southwest corner and rst_core_n beside it. The other pins are placed by side
# once the cells have places.
place_pin -pin_name clk_core -layer met2 -location [list [expr {$margin_x + 5.29}] 0] -pin_size {0.28 2.0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer met2 -location [list [expr {$margin_x + 10.35}] 0] -pin_size {0.28 2.0} -force_to_die_boundary

write_db $build/floorplan.odb
