set build $::env(HCA_BUILD)
read_db $build/antenna1.odb
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/wires.tcl

# CLOCK TRUNK
# The antenna round's router, run again on the routed block, leaves 19 of the 31 nets with a
# non-default rule (the clock trunk) open or partly routed, and the round puts back only the wire
# of the net that reaches a port (sign-off's parasitics check on the round's routes, scratch,
# runs/route_r9.rst). Each such net gets its wire back as the reroute stage routed it, from the
# DEF that the round wrote at its start (HCA_RULE_WIRES_DEF). The round had also given seven of
# them ten diodes, which those wires do not reach: each diode on such a net that the net did not
# have on the reroute stage's routes is taken out, so that the net is again the one that its wire
# was routed for, and any other difference in the net's pins fails the stage. Those seven nets
# were over the antenna ratio on the reroute stage's routes, so sign-off's antenna check counts
# them again.
proc def_net_pins {def_file name} {
  set channel [open $def_file]
  set text ""
  set found 0
  while {[gets $channel line] >= 0} {
    if {!$found && [string match "    - $name (*" $line]} {
      set found 1
    }
    if {$found} {
      append text " " [string trim $line]
      if {[string first "+ ROUTED" $text] >= 0 || [string match "*;" [string trim $line]]} break
    }
  }
  close $channel
  if {!$found} { error "finish: net $name is not in $def_file" }
  set end [string first "+" $text]
  set pins {}
  foreach {_ inst pin} [regexp -all -inline {\( ([^ ]+) ([^ ]+) \)} [string range $text 0 $end]] {
    lappend pins "$inst/$pin"
  }
  return $pins
}

set removed 0
set rebuilt 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set before [def_net_pins $::env(HCA_RULE_WIRES_DEF) [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    # DEF may escape the brackets of instance names.
    if {$name in $before || [string map {[ \\[ ] \\]} $name] in $before} continue
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      error "finish: [$net getName] reaches $name, which it did not reach on the reroute stage's routes"
    }
    puts "finish: diode [$inst getName] taken off [$net getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
  rebuild_wire $net [def_net_route $::env(HCA_RULE_WIRES_DEF) [$net getName]]
  incr rebuilt
}
puts "finish: wires of $rebuilt nets with a non-default rule put back, $removed diodes taken off them"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
