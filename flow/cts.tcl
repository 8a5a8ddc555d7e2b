set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "cts: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]

source $flow/setup.tcl
source $flow/zones.tcl

# TRUNK
# clk_core enters at the southwest corner. One large buffer beside the pin drives the root net,
# whose tree the builder starts at the centre of its sinks.
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set port_net [[$block findBTerm clk_core] getNet]
set root_net [odb::dbNet_create $block clk_core_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
set root_buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] clk_core_root_buffer]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
set root_location [list [expr {$pin_x - [[$root_buffer getMaster] getWidth] / 2}] [expr {[$core yMin] + [ord::microns_to_dbu 20.0]}]]
$root_buffer setLocation {*}$root_location
$root_buffer setPlacementStatus PLACED
global_connect

# The pin's net is routed at double width and spacing on met3 and met4.
create_ndr -name clock_trunk -spacing *2 -width *2
assign_ndr -ndr clock_trunk -net [$port_net getName]

# LOWER TREE
source $flow/location.tcl
source $flow/clock_gates.tcl
set hclk_net [[$block findBTerm hclk] getNet]
build_lower_tree $root_net
build_lower_tree $hclk_net
puts "cts: $gate_copies gate copies, $taps taps, $leaves leaf buffers"

# UPPER TREE
# The builder balances the zone taps' inputs only. Below them every register and SRAM clock pin
# is three stages down.
set_wire_rc -clock -layer met4
# The builder's dummy loads find no master among the two corners' libraries (CTS-0118), so
# the tree is balanced without them.
# Only the trunk keeps a non-default rule: global routing dropped the builder's rules on 2,031
# tree nets to relieve congestion and took over 30 minutes doing so.
clock_tree_synthesis -clk_nets [list [$root_net getName] [$hclk_net getName]] \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -tree_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# The builder moves the root buffer to the centre of the sinks, which leaves the pin to drive the
# whole trunk. It goes back beside the pin.
$root_buffer setLocation {*}$root_location
elapsed "clock tree"

detailed_placement -max_displacement {600 400}

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
estimate_parasitics -placement
report_clock_min_period
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
elapsed "setup repair"

# Legalization in the fullest zones moves cells far enough to undo setup repair, so each repair is
# followed by legalization and a repair of what it broke.
detailed_placement -max_displacement {600 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -verbose
elapsed "hold repair"
detailed_placement -max_displacement {600 400}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
detailed_placement -max_displacement {600 400}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
elapsed "final repair"

report_zones $block
write_db $build/cts.odb

# REPORTS
set report_folder $::env(HCA_BUILD)/reports
file mkdir $report_folder
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} > $report_folder/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} > $report_folder/cts_hold_paths.rpt
set report [open $report_folder/cts_timing.rpt w]
foreach clock {clk_core hclk} {
  foreach side {max min} {
    set worst [lindex [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1] 0]
    puts $report [format "%-8s %s slack %.3f ns (both corners, placement parasitics)" $clock \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? 0.0 : [get_property $worst slack]}]]
  }
}
puts $report "setup TNS [format %.3f [total_negative_slack -max]] ns, hold TNS [format %.3f [total_negative_slack -min]] ns"
close $report
report_clock_skew > $report_folder/cts_skew.rpt
puts [exec cat $report_folder/cts_timing.rpt]
elapsed "reports"
