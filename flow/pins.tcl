# PIN SIDES
# The estimator bus takes the west half of the south edge and test and scan the east half. The
# formatter leaves on the east edge at the table street. The AHB port takes the north edge east of
# the middle column: with the whole edge open, the pins followed a first placement that had put the
# host registers on both sides of u_table1, and 3,619 gcell edges overflowed at placement, most of
# them over that macro (clean run of fb4dec8, runs/route_r8.rst).
set pin_block [ord::get_db_block]
set pin_die [$pin_block getDieArea]
set pin_core [$pin_block getCoreArea]
set pin_dbu [$pin_block getDefUnits]
set die_right [expr {double([$pin_die xMax]) / $pin_dbu}]
set core_left [expr {double([$pin_core xMin]) / $pin_dbu}]
set core_right [expr {double([$pin_core xMax]) / $pin_dbu}]
set half_width [expr {$die_right / 2}]

set street_bottom 0
set street_top 0
set middle_east 0
foreach inst [$pin_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match "*u_table1*" [$inst getName]]} {
    set middle_east [expr {double([$box xMax]) / $pin_dbu}]
  }
  if {[string match "*u_sram_b*" [$inst getName]]} {
    set street_bottom [expr {max($street_bottom, double([$box yMax]) / $pin_dbu)}]
  }
  if {[string match "*u_table*" [$inst getName]]} {
    set street_top [expr {$street_top == 0 ? double([$box yMin]) / $pin_dbu : min($street_top, double([$box yMin]) / $pin_dbu)}]
  }
}
if {$street_top <= $street_bottom} {
  error "pins: no table street between the ray-buffer half B and the tables"
}

set_io_pin_constraint -pin_names {est_valid est_ready est_data[*] est_last} \
  -region bottom:[expr {$core_left + 30}]-[expr {$half_width - 20}]
set_io_pin_constraint -pin_names {test_mode scan_en scan_in[*] scan_out[*]} \
  -region bottom:[expr {$half_width + 20}]-[expr {$core_right - 30}]
set_io_pin_constraint -pin_names {fmt_valid fmt_ready fmt_data[*] fmt_last} \
  -region right:[expr {$street_bottom - 60}]-[expr {$street_top + 60}]
set_io_pin_constraint -pin_names {hclk hresetn hsel hwrite hready haddr[*] hsize[*] htrans[*] hwdata[*] hreadyout hresp hrdata[*]} \
  -region top:[expr {$middle_east + 30}]-[expr {$core_right - 30}]
