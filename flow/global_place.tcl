set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "place: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/pdn.odb
set block [ord::get_db_block]

source $flow/setup.tcl
source $flow/zones.tcl

# PINS AND GLOBAL PLACEMENT
# The pins take places in their regions before the first placement, so that each unit is laid out
# towards its ports from the start, and are placed again once the cells have places. With the
# first placement run without pins, the same netlist overflowed 899 gcell edges at placement and
# 4,655 at the routing stage, against 405 and 757 with the pins first (runs/route_r8.rst).
source $flow/pins.tcl
set pin_options {-hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks -corner_avoidance 20}
place_pins {*}$pin_options
set density 0.40
global_placement -density $density
elapsed "first global placement"

# SCAN
source $flow/scan.tcl

# PINS AFTER SCAN
place_pins {*}$pin_options

# Synthesis buffers go, since the placer buffers by distance, and every port gets its own buffer.
# buffer_ports passes over test_mode, which is under case analysis.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net test_mode -buffer_name input_test_mode
# Timing-driven placement took 25 minutes at this size and moved the worst slack little, so the
# placer runs on wire length and routability (cells in congested bins are inflated), and repair
# follows it.
global_placement -density $density -routability_driven
elapsed "second global placement"

report_zones $block
write_db $build/global_placed.odb
write_def $build/global_placed.def
