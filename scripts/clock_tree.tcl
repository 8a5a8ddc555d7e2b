set build [expr {[info exists ::env(HCA_BUILD)] ? $::env(HCA_BUILD) : "build/hca"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set flow [file normalize [file dirname [info script]]/../flow]
set insertion_limit 3.5
set skew_limit 0.6
set inputs [list $database]
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "clock_tree: cannot read $file"
    puts "CLOCK TREE FAIL"
    exit 1
  }
}

# TIMING SETUP
read_db $database
source $flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $flow/../constraints/hca.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# PARASITICS
if {$spef ne ""} {
  read_spef -corner slow $spef
  set parasitics "SPEF $spef at the slow corner"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate (estimate_parasitics -placement)"
}
puts "clock_tree: $database, parasitics from the $parasitics"

# SINKS
# clk_core is traced through buffers, inverters, delay cells and clock gates to the register and
# macro clock pins that it reaches. Pins are matched to the timer's by their handles, since odb
# escapes the brackets in names and the timer does not. An input that is no clock pin is listed
# and left out of the skew.
set block [ord::get_db_block]
set timer_pins {}
foreach pin [all_registers -clock_pins] {
  dict set timer_pins [sta::sta_to_db_pin $pin] $pin
}
set pass_through {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|dlclkp|sdlclkp)_}
set pending [list [[$block findBTerm clk_core] getNet]]
set traced {}
set registers {}
set macro_pins {}
set others {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $traced $net]} continue
  dict set traced $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp $pass_through [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
      continue
    }
    if {![dict exists $timer_pins $iterm]} {
      lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[$master isBlock]} {
      lappend macro_pins [dict get $timer_pins $iterm]
    } else {
      lappend registers [dict get $timer_pins $iterm]
    }
  }
}
set sinks [concat $registers $macro_pins]
set is_sink {}
foreach pin $sinks {
  dict set is_sink $pin 1
}
puts [format "clock_tree: %d sinks of clk_core, %d register clock pins and %d macro clock pins" \
  [llength $sinks] [llength $registers] [llength $macro_pins]]
foreach name $others {
  puts "clock_tree: clk_core reaches $name, which is no clock pin"
}

# Every macro clock pin is a sink of clk_core, so one that the trace misses counts as unclocked.
set unreached {}
dict for {iterm pin} $timer_pins {
  if {[[[$iterm getInst] getMaster] isBlock] && ![dict exists $is_sink $pin]} {
    lappend unreached [get_full_name $pin]
  }
}

# The trace must find every register that the timer clocks from clk_core.
set missed {}
foreach pin [all_registers -clock_pins -clock clk_core] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_full_name $pin]
  if {![dict exists $is_sink $pin] && ![regexp {__s?dlclkp_} $cell] && $name ni $unreached} {
    lappend missed $name
  }
}

# ARRIVALS
# The late arrival of the rising clk_core edge at each sink at the slow corner. A sink behind an
# inverting stage sees that edge as a fall, which report_arrival lists on the same line.
set arrivals {}
set unclocked $unreached
foreach pin $sinks {
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  set late {}
  if {[regexp {\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    set late [lsearch -all -inline -regexp [list $rise_late $fall_late] {^-?[0-9.]+$}]
  }
  if {[llength $late]} {
    dict set arrivals $name [tcl::mathfunc::max {*}$late]
  } else {
    lappend unclocked $name
  }
}

# RESULT
# Skew is the latest minus the earliest of these arrivals, without OCV derate between the two sinks.
set failed 0
if {![dict size $arrivals]} {
  puts "clock_tree: no sink of clk_core has an arrival"
  set failed 1
} else {
  set order [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $order 0 1] earliest_pin earliest
  lassign [lrange $order end-1 end] latest_pin latest
  set skew [expr {$latest - $earliest}]
  puts [format "clock_tree: insertion delay %.3f ns at %s (at most %.1f ns)" $latest $latest_pin $insertion_limit]
  puts [format "clock_tree: earliest sink %.3f ns at %s" $earliest $earliest_pin]
  puts [format "clock_tree: skew %.3f ns (at most %.1f ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60" \
    $skew $skew_limit]
  foreach name [lsort [lmap pin $macro_pins {get_full_name $pin}]] {
    if {[dict exists $arrivals $name]} {
      puts [format "clock_tree: SRAM %-40s %.3f ns" $name [dict get $arrivals $name]]
    }
  }
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    set failed 1
  }
}
foreach name [lrange $unclocked 0 9] {
  puts "clock_tree: no clk_core arrival at $name"
}
foreach name [lrange $missed 0 9] {
  puts "clock_tree: clocked from clk_core but not on the traced tree: $name"
}
if {[llength $unclocked] || [llength $missed]} {
  puts "clock_tree: [llength $unclocked] unclocked sinks, [llength $missed] registers missed by the trace"
  set failed 1
}
puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
exit $failed
