set build $::env(HCA_BUILD)
read_db $build/rerouted.odb
set block [ord::get_db_block]

# FILL
# The final routes are the reroute stage's. The antenna round (flow/antenna.tcl) and the timing
# ECO (flow/timing_eco.tcl) that can follow it stay outside the build (runs/route_r9.rst): the
# round's router, run again on the routed block, left 19 of the 31 clock trunk nets open, and
# putting their wires back afterwards (this stage at f58b6c0) shorted them to the wires that the
# round had routed in their place; the timing ECO made setup and hold worse.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
