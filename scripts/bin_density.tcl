set database $::env(CHECK_DB)
set bin [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 40.0}]
set shown [expr {[info exists ::env(BIN_COUNT)] ? $::env(BIN_COUNT) : 25}]
if {![file readable $database]} {
  puts "bin_density: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bin_dbu [expr {$bin * $dbu}]

# ROW AREA PER BIN
# A bin with less than a quarter of its area in rows is left out, so that macro edges do not show
# as dense.
array set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2 / $bin_dbu)}]
  set height [expr {double([$box dy]) / $dbu}]
  for {set x [expr {int([$box xMin] / $bin_dbu)}]} {$x * $bin_dbu < [$box xMax]} {incr x} {
    set left [expr {max([$box xMin], $x * $bin_dbu)}]
    set right [expr {min([$box xMax], ($x + 1) * $bin_dbu)}]
    if {$right <= $left} continue
    set key $x,$y
    if {![info exists rows($key)]} { set rows($key) 0.0 }
    set rows($key) [expr {$rows($key) + ($right - $left) / $dbu * $height}]
  }
}

# CELL AREA AND PINS PER BIN
# Fill is left out. A cell counts in the bin that holds its centre.
array set cells {}
array set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *__fill_* [$master getName]]} continue
  set box [$inst getBBox]
  set key [expr {int(([$box xMin] + [$box xMax]) / 2 / $bin_dbu)}],[expr {int(([$box yMin] + [$box yMax]) / 2 / $bin_dbu)}]
  if {![info exists cells($key)]} {
    set cells($key) 0.0
    set pins($key) 0
  }
  set cells($key) [expr {$cells($key) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr pins($key) [llength [$inst getITerms]]
}

# DENSEST BINS
set found {}
foreach key [array names cells] {
  if {![info exists rows($key)] || $rows($key) < 0.25 * $bin * $bin} continue
  lappend found [list [expr {$cells($key) / $rows($key)}] $key]
}
puts [format "bin_density: %s, %.0f um bins, %d bins with rows" $database $bin [llength $found]]
foreach entry [lrange [lsort -real -decreasing -index 0 $found] 0 [expr {$shown - 1}]] {
  lassign $entry density key
  lassign [split $key ,] x y
  puts [format "bin x %5.0f to %5.0f y %5.0f to %5.0f  density %5.1f%%  pins %4d  rows %5.0f um2" \
    [expr {$x * $bin}] [expr {($x + 1) * $bin}] [expr {$y * $bin}] [expr {($y + 1) * $bin}] \
    [expr {100.0 * $density}] $pins($key) $rows($key)]
}
