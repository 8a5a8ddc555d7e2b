set build $::env(HCA_BUILD)
read_db $build/floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on met1 and straps on met4 cover the bands and streets. The met5 straps run across the
# whole block, over the macros, and end on the west and east edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
# The met4 straps and their via stacks to the rails take met2 and met4 tracks that the channels
# need, so they stand at twice the kit's usual pitch. The met5 straps above carry the current.
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# Each SRAM's vccd1 and vssd1 rings carry met4 edges, which the met5 straps cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ROUTING OVER MACROS
# The SRAM abstract leaves parts of met3 and met4 open, but the layout has metal there, so signal
# routing keeps off met1 to met4 over every macro. The cut stays 1.2 um inside the outline, past
# the 1.06 um deep pins, and lets the supply connections through.
set inset [ord::microns_to_dbu 1.2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer {met1 met2 met3 met4} {
    set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    $obstruction setExceptPGNetsObstruction
  }
}

# BLOCK SUPPLY PINS
# The chip grid continues the met5 straps, so the pins are the straps' ends at the west and east edges.
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu 5.0]
set sources {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  set feeds {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
        lappend feeds [format {["met5", %.3f, %.3f]} [ord::dbu_to_microns [expr {($x1 + $x2) / 2}]] \
          [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
      }
    }
  }
  if {$ends == 0} {
    error "pdn: no met5 strap of $net_name reaches both edges"
  }
  puts "pdn: $net_name has [expr {$ends / 2}] met5 straps with pins at both edges"
  dict set sources $net_name $feeds
}

# FEED POINTS
# Sign-off's drop analysis feeds each net at its strap ends, as the block pins do.
set toml [open $build/power_sources.toml w]
puts $toml "\[power\]"
dict for {net_name feeds} $sources {
  puts $toml "sources.$net_name = \[\n  [join $feeds ",\n  "]\n\]"
}
close $toml

write_db $build/pdn.odb
