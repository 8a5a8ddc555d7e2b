# Turns the middle table from MX to R180, moves est_data[0] to the north edge, cuts scan chain 2
# after its first flop and puts a delay cell into a link of chain 3, which must still pass.
read_db $::env(HCA_BUILD)/global_placed.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*u_table1*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
  }
}
set pin [lindex [[$block findBTerm "est_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set shift [expr {[$die yMax] - [$box yMax]}]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]

proc second_scan_input {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach hop {first second} {
    set pending [list $net]
    set found ""
    while {$found eq "" && [llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set found $iterm
        } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} {
          lappend pending [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set net [[[$found getInst] findITerm Q] getNet]
  }
  return $found
}

# CHAIN CUT
[second_scan_input $block 2] disconnect

# DELAY CELL IN A LINK
set scan_input [second_scan_input $block 3]
set link [$scan_input getNet]
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1] fault_link_delay]
$delay setLocation {*}[[$scan_input getInst] getLocation]
$delay setPlacementStatus PLACED
set delayed [odb::dbNet_create $block fault_link_delayed]
$scan_input disconnect
[$delay findITerm A] connect $link
[$delay findITerm X] connect $delayed
$scan_input connect $delayed

write_db $::env(HCA_BUILD)/bad_placed.odb
