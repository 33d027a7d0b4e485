# gated branches on the routed tree
# The tree stage hangs each gate feeder and macro leaf buffer on placement
# estimates of the clock wires, and the routed feeder nets of slice-route-10
# came out up to 60 ps slower, which left the registers behind one feeder
# 84 ps after the free registers' mean. On the extracted parasitics each hung
# buffer, or the repeater ahead of it, is therefore moved to the tree net
# whose nearest pin best meets that mean less the buffer's own delay to its
# registers, counting 0.25 ps for each um of new wire. A pin over 60 um away
# would need a repeater and is not taken, a net takes at most four hung
# buffers, and a buffer moves only for a gain of 10 ps.
# A feeder behind a repeater is not taken out. On slice-route-10 four were,
# so that their gates hung on the repeaters, and on the ECO stage's
# extraction the registers below the repeater of feeder 9 came 85 ps after
# the free ones at FF, not earlier, since the repeater then drove the whole
# long wire and twelve gates; hold missed by 70.9 ps at FF.
set clock_net [[$block findBTerm core_clk] getNet]
set hung_pattern {^clkbuf_(gate|feed|macro)_}

proc rebalance_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# tree nets below the clock pin, hung branches aside
set tree_nets {}
set queue [list $clock_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {$net eq "NULL"} continue
  lappend tree_nets $net
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![regexp $hung_pattern [$inst getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}

# free registers and tree pins
set free_arrivals {}
set tree_pins [dict create]
set taken [dict create]
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {[regexp $hung_pattern [$inst getName]]} {
      if {![$iterm isOutputSignal]} {
        dict incr taken [$net getName]
      }
      continue
    }
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend free_arrivals [rebalance_arrival $pin]
    }
    lassign [$inst getLocation] x y
    dict lappend tree_pins [$net getName] $x $y [rebalance_arrival $pin]
  }
}
set free_mean [expr {[tcl::mathop::+ {*}$free_arrivals] / [llength $free_arrivals]}]

# hung buffers and the clock pins below them
set hung {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_(feed|macro)_\d+$} [$inst getName]]} continue
  set unit $inst
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getName] eq "[$inst getName]_repeat"} {
    set unit [$driver getInst]
  }
  set sinks {}
  set queue [list [[$inst findITerm Y] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if {[string match ICG* $master]} {
        lappend queue [[$load_inst findITerm GCLK] getNet]
      } elseif {[string match BUF* $master]} {
        lappend queue [[$load_inst findITerm Y] getNet]
      } else {
        lappend sinks [$load_inst getName]/[[$load getMTerm] getName]
      }
    }
  }
  lappend hung $unit $sinks
}

proc rebalance_cost {points x y target} {
  set nearest ""
  foreach {pin_x pin_y arrival} $points {
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_arrival $arrival
    }
  }
  return [list [expr {abs($nearest_arrival - $target) + 0.25 * $nearest}] $nearest \
    [expr {$nearest_arrival + 0.25 * $nearest - $target}]]
}

set moved 0
foreach {unit sinks} $hung {
  set input [$unit findITerm A]
  set current [$input getNet]
  set sink_mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks {rebalance_arrival $pin}]] / [llength $sinks]}]
  set delay [expr {$sink_mean - [rebalance_arrival [$unit getName]/A]}]
  set target [expr {$free_mean - $delay}]
  lassign [$unit getLocation] x y
  lassign [rebalance_cost [dict get $tree_pins [$current getName]] $x $y $target] current_cost
  set best ""
  set best_cost $current_cost
  dict for {name points} $tree_pins {
    if {$name eq [$current getName] || ([dict exists $taken $name] && [dict get $taken $name] >= 4)} continue
    lassign [rebalance_cost $points $x $y $target] cost distance lateness
    if {$distance <= 60.0 && $cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_lateness $lateness
    }
  }
  puts [format "rebalance: %s, %d clock pins at %.1f ps against %.1f ps, on %s" [$unit getName] \
    [llength $sinks] $sink_mean $free_mean [$current getName]]
  if {$best eq "" || $current_cost - $best_cost < 10.0} continue
  $input disconnect
  $input connect [$block findNet $best]
  dict incr taken [$current getName] -1
  dict incr taken $best
  incr moved
  puts [format "rebalance: %s moved to %s, cost %.1f ps against %.1f ps" [$unit getName] $best $best_cost $current_cost]
}
puts "rebalance: free registers at [format %.1f $free_mean] ps, $moved of [expr {[llength $hung] / 2}] hung buffers moved"
