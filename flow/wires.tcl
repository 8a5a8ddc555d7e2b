# WIRES FROM A DEF
# The detailed router, run again on a routed block, writes the port stub of the clock trunk (a net
# with a non-default rule) back as a single point, so its wire no longer starts at the port and
# extraction leaves the net without pins (RCX-0114, then STA-1670 on the SPEF). These procedures
# put a net's wire back from a DEF written before, path by path. Sourced by flow/closure.tcl and
# eco/eco.tcl.
proc def_net_route {def_file name} {
  set channel [open $def_file]
  set text ""
  set found 0
  while {[gets $channel line] >= 0} {
    if {!$found && [string match "    - $name (*" $line]} {
      set found 1
    }
    if {$found} {
      append text " " [string trim $line]
      if {[string match "*;" [string trim $line]]} break
    }
  }
  close $channel
  if {!$found} {
    error "wires: net $name is not in $def_file"
  }
  set start [string first "+ ROUTED " $text]
  if {$start < 0} {
    error "wires: net $name has no routing in $def_file"
  }
  return [string trimright [string range $text [expr {$start + 9}] end] " ;"]
}

proc rebuild_wire {net route} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set ndr [$net getNonDefaultRule]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regsub -all {[()]} $route { & }]
  set count [llength $tokens]
  set index 0
  set new_path 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set new_path 1
      incr index
    } elseif {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} { error "wires: unknown layer $token in the route of [$net getName]" }
      incr index
      if {[lindex $tokens $index] eq "TAPER" || $ndr eq "NULL"} {
        if {[lindex $tokens $index] eq "TAPER"} { incr index }
        $encoder newPath $layer ROUTED
      } else {
        $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
      }
      set new_path 0
    } elseif {$token eq "("} {
      set close [lsearch -start $index $tokens ")"]
      set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
      set index [expr {$close + 1}]
      if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
      if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
      if {[llength $values] == 3} {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
    } elseif {$token eq "RECT"} {
      set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      $encoder addRect {*}$values
      set index [expr {$index + 7}]
    } else {
      set via [$tech findVia $token]
      if {$via ne "NULL"} {
        $encoder addTechVia $via
      } else {
        set via [$block findVia $token]
        if {$via eq "NULL"} { error "wires: unknown token $token in the route of [$net getName]" }
        $encoder addVia $via
      }
      incr index
    }
  }
  $encoder end
}


# Puts back the DEF's wire on each net with a non-default rule that the caller did not route
# again; with ports_only, only on those that reach a port.
proc restore_rule_wires {block def_file touched label ports_only} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} continue
    if {$ports_only && [llength [$net getBTerms]] == 0} continue
    rebuild_wire $net [def_net_route $def_file [$net getName]]
    puts "$label: routed wire put back on [$net getName]"
  }
}
