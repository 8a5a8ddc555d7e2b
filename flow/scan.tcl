# Sourced by place.tcl after the first global placement, with the design in $block.

# CLOCK DOMAINS
# A flop's domain is the port that its clock pin traces back to, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        set source [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# SCAN FLOPS
# Each flop is replaced by the scan flop of the same kind and drive (dfrtp_1 by sdfrtp_1, edfxtp_1
# by sedfxtp_1), under its own name, with SCE on scan_en.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d)$} $master -> kind drive]} continue
  if {[string index $kind end] eq "n"} {
    error "scan: [$inst getName] is a falling-edge flop, which no rising-edge chain takes"
  }
  set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $links {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  lappend flops $inst
}
puts "scan: [llength $flops] flops replaced by scan flops"

# CHAIN ORDER
# Chains follow the placement in strips 40 um high, west to east and back, south to north. The
# seven clk_core chains cut that order in equal parts and the hclk flops make the eighth. A
# synchronizer's second stage follows its first, so that no chain starts from a first stage or
# leaves it on a wire of its own.
set strip [ord::microns_to_dbu 40.0]
set domains {clk_core {} hclk {}}
set followers {}
foreach inst $flops {
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk_core hclk}} {
    error "scan: [$inst getName] is clocked by '$port', which no chain serves"
  }
  if {[string match "*meta_q*" [$inst getName]]} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict set followers [$inst getName] [$load getInst]
      }
    }
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $strip}]
  set key [expr {$band % 2 ? -$x : $x}]
  dict lappend domains $port [list $band $key $inst]
}
set second {}
dict for {first inst} $followers {
  dict set second [$inst getName] 1
}

proc ordered {entries followers second} {
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    set inst [lindex $entry 2]
    if {[dict exists $second [$inst getName]]} continue
    lappend order $inst
    if {[dict exists $followers [$inst getName]]} {
      lappend order [dict get $followers [$inst getName]]
    }
  }
  return $order
}
set core_order [ordered [dict get $domains clk_core] $followers $second]
set host_order [ordered [dict get $domains hclk] $followers $second]

set chains {}
set per_chain [expr {int(ceil([llength $core_order] / 7.0))}]
for {set index 0} {$index < 7} {incr index} {
  set part [lrange $core_order [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  if {[dict exists $followers [[lindex $part end] getName]]} {
    error "scan: chain $index would end on a synchronizer's first stage"
  }
  lappend chains $part
}
lappend chains $host_order

# STITCHING
# scan_in[i] feeds the first SCD, each Q the next SCD, and the last Q drives scan_out[i], whose
# tie from the RTL is cut away.
foreach chain $chains index {0 1 2 3 4 5 6 7} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && ![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
    odb::dbNet_destroy $tied
  }
  if {[llength [$previous getBTerms]]} {
    set feed [odb::dbNet_create $block scan_out_${index}_feed]
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] scan_out_${index}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $feed
    set previous $feed
  }
  $port connect $previous
  puts "scan: chain $index has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Ties left without loads by the cut scan outputs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
