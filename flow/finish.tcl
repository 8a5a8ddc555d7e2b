set build $::env(HCA_BUILD)
read_db $build/timing_eco.odb
set block [ord::get_db_block]

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
