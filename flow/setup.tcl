# TIMING SETUP
# scan_en stays free in the flow, so that shift paths are repaired with the rest.
source $flow/libraries.tcl
set ::hca_scan_enable_free 1
read_sdc $flow/../constraints/hca.sdc
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
set ::env(MIN_ROUTING_LAYER) met1
set ::env(MAX_ROUTING_LAYER) met4
set ::env(MIN_CLK_ROUTING_LAYER) met3
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# conb_1 beside some cells breaks npc.2, so it keeps one site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
