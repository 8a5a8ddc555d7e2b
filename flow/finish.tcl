set build $::env(HCA_BUILD)
read_db $build/timing_eco.odb
set block [ord::get_db_block]

# DIODES ON THE CLOCK TRUNK
# The timing ECO puts back the wires of the nets with a non-default rule (the clock trunk) as the
# reroute stage routed them (flow/timing_eco.tcl), but the first antenna round had given seven of
# them a diode, which those wires do not reach: sign-off then found the seven nets partly routed
# (runs/route_r9.rst). Each diode on such a net that the net did not have on the reroute stage's
# routes (HCA_RULE_WIRES_DEF, the DEF that the first round wrote at its start) is taken out, so
# that the net is again the one that its wire was routed for. Any other difference in the net's
# pins fails the stage.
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
}
puts "finish: $removed diodes taken off the nets with a non-default rule"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
