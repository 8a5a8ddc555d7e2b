# Puts four delay cells in front of clk0 of the first ray-buffer SRAM.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match "*u_sram_a0*" [$inst getName]]} {
    set macro $inst
  }
}
set pin [$macro findITerm clk0]
lassign [$pin getAvgXY] found x y
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set input [$pin getNet]
$pin disconnect
for {set stage 0} {$stage < 4} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_fault_delay_$stage]
  set output [odb::dbNet_create $block clock_fault_delay_$stage]
  $output setSigType CLOCK
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set input $output
}
$pin connect $input
puts "clock tree fault: four dlygate4sd3_1 in front of [$macro getName]/clk0"
write_db $::env(FAULT_DB)
