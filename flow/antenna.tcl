set build $::env(HCA_BUILD)
set started [clock seconds]
proc elapsed {step} {
  global started
  puts [format "antenna: %s done after %d s" $step [expr {[clock seconds] - $started}]]
}
set flow [file dirname [file normalize [info script]]]
read_db $build/detail_routed.odb
set block [ord::get_db_block]

source $flow/setup.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $flow/routing_layers.tcl
file mkdir $build/reports

# ANTENNAS
# The run-time copy of the SRAM LEF gives every macro input a gate area, so nets into the macros
# are checked too. Diodes go in after detailed routing, on the wires as routed, and the detailed
# router then routes what the diodes changed (five passes), up to two rounds. Repair aims at 70%
# of each ratio limit (-ratio_margin 30), as the kit's closing notes advise, since sign-off judges
# the antennas on the GDS with its own rules. On detailed routes the repair runs one iteration
# (GRT-0121). In the run of b142c0e the global router stopped with GRT-0183 (heap underflow during
# 3D maze routing) while it routed the diodes' nets, here and on global routes alike
# (runs/route_r4.rst); the stage fails then, and the routed database is not written.
set_thread_count $::env(HCA_ROUTE_THREADS)
check_antennas -report_file $build/reports/antenna_before.rpt
set rounds 0
while {[check_antennas] && $rounds < 2} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $build/reports/antenna_drc.rpt -droute_end_iter 4 -verbose 1
  incr rounds
  elapsed "antenna round $rounds"
}
check_antennas -report_file $build/reports/route_antennas.rpt
write_db $build/routed.odb
