set build $::env(HCA_BUILD)
set corner $::env(HCA_CORNER)
set views $build/views
file mkdir $views
set flow [file dirname [file normalize [info script]]]

# ONE CORNER
# Each corner's views come from a session of their own, since with several corners loaded the fast
# model took the slow corner's clock-to-output delays.
set libraries {ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60 tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80 \
  ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  error "views: unknown corner $corner"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $corner].lib
read_liberty $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $build/final.odb

set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
# The SDC's driving cell on the clock ports would count into every arc of the model, and the
# chip's own clock driver adds it again.
set_input_transition 0.0 [get_ports {clk_core hclk}]

# PARASITICS
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
write_spef $views/hca_$corner.spef

# TIMING MODEL
write_timing_model -library_name hca_$corner $views/hca_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "ss_100C_1v60"} {
  write_abstract_lef -bloat_occupied_layers $views/hca.lef
  write_sdc -no_timestamp $views/hca.sdc
  write_verilog $views/hca.v
}
puts "views: $corner written to $views"
