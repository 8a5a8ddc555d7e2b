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
source $flow/channels.tcl

# LOWER TREE
source $flow/location.tcl
source $flow/clock_gates.tcl
source $flow/clock_trunk.tcl
set port_net [[$block findBTerm clk_core] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set core_taps [build_lower_tree $port_net]
build_lower_tree $hclk_net
puts "cts: $gate_copies gate copies, $drivers drivers, $taps taps, $leaves leaf buffers"

# TRUNK
set trunk_nets [build_trunk $port_net $core_taps]
global_connect
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# hclk keeps the builder above its taps, which all stand in the north band.
clock_tree_synthesis -clk_nets [list [$hclk_net getName]] \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -tree_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
elapsed "clock tree"
detailed_placement -max_displacement {600 400}

# BALANCE
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
estimate_parasitics -placement
balance_tree [$block findInst clk_core_pin_buffer]
detailed_placement -max_displacement {600 400}
fix_tree [$block findInst clk_core_pin_buffer]
foreach iterm [clock_loads $hclk_net] {
  fix_tree [$iterm getInst]
}
write_db $build/cts_tree.odb
elapsed "balance"

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again with propagated clocks.
read_sdc $flow/../constraints/hca.sdc
estimate_parasitics -placement
report_clock_min_period
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
write_db $build/cts_setup.odb
elapsed "setup repair"

# Legalization in the fullest zones moves cells far enough to undo setup repair, so each repair is
# followed by legalization and a repair of what it broke. Repair buffers leave the macros first.
puts "cts: [move_off_macros $block] cells moved off the macros, bridges [bridge_crossings $block sky130_fd_sc_hd__buf_4 bridge_tree]"
detailed_placement -max_displacement {600 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.1 -verbose
write_db $build/cts_hold.odb
elapsed "hold repair"
puts "cts: [move_off_macros $block] cells moved off the macros, bridges [bridge_crossings $block sky130_fd_sc_hd__buf_4 bridge_hold]"
detailed_placement -max_displacement {600 400}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "cts: [move_off_macros $block] cells moved off the macros"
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
