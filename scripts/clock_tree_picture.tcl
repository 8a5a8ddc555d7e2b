set database $::env(CHECK_DB)
set lines_file $::env(CHECK_LINES)
read_db $database
set block [ord::get_db_block]

# TREE SEGMENTS
# Each clock net is written as straight lines from its driver to every sink, with the net's depth
# below the clock port and the kind of sink (tree cell, macro or register).
set tree_cell {^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|sdlclkp|dlclkp)_[0-9]+$}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set output [open $lines_file w]
set segments 0
foreach port_name {clk_core hclk} {
  set bterm [$block findBTerm $port_name]
  set bbox [$bterm getBBox]
  set start [list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]]]
  set queue [list [list [$bterm getNet] $start 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net from depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set point [iterm_point $iterm]
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp $tree_cell [$master getName]]} {
        set kind tree
      } elseif {[$master isBlock]} {
        set kind macro
      } else {
        set kind register
      }
      puts $output "$port_name $depth $kind [join $from { }] [join $point { }]"
      incr segments
      if {$kind ne "tree"} continue
      if {[[$iterm getMTerm] getName] ni {A GCLK CLK}} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] $point [expr {$depth + 1}]]
        }
      }
    }
  }
}
close $output
puts "clock_tree_picture: $segments segments"
if {$segments == 0} {
  error "clock_tree_picture: no clock segment found"
}
write_def $::env(CHECK_DEF)
