# trunk branches on the routed top
# The tree stage matches the trunk's eight branches to within one pad on
# placement estimates of their wires. On the extraction of top-route-3 the
# slices' clock pins came 279.7 to 372.3 ps after the clock edge at SS, while
# the top's registers met the slices' registers on average within 4 ps, and
# the inputs of u_slice0, the earliest, missed setup by up to 26 ps. On the
# extracted arrivals each branch is therefore padded, or a pad of its own is
# taken out, at the root, so that its slice pin comes nearest the eight pins'
# mean at the slow corner. A pad is the tree's smallest clock buffer, beside
# the branch buffer, and adds the delay measured over the pads already there.
set pad_master [[ord::get_db] findMaster [lindex $tech::clock_buffers 0]]

proc trunk_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set clock core_clk
set slices {}
set pads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "isu_slice"} {
    lappend slices $name
  } elseif {[regexp "^trunk_${clock}_(.+)_pad\\d+$" $name -> slice]} {
    dict lappend pads $slice $inst
  }
}

set pad_delays {}
dict for {slice insts} $pads {
  foreach pad $insts {
    lappend pad_delays [expr {[trunk_arrival [$pad getName]/Y] - [trunk_arrival [$pad getName]/A]}]
  }
}
if {[llength $pad_delays] == 0} {
  error "rebalance: no pads on the $clock trunk"
}
set pad_delay [expr {[tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays]}]

set arrivals {}
foreach slice $slices {
  dict set arrivals $slice [trunk_arrival $slice/$clock]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $slices]}]
puts [format "rebalance: %s slice pins at %.1f to %.1f ps, mean %.1f ps, pad %.1f ps" $clock \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
  $mean $pad_delay]

set units [$block getDbUnitsPerMicron]
foreach slice $slices {
  set count [expr {round(($mean - [dict get $arrivals $slice]) / $pad_delay)}]
  set branch [$block findInst trunk_${clock}_$slice]
  set own [expr {[dict exists $pads $slice] ? [dict get $pads $slice] : {}}]
  if {$count < 0} {
    set count [expr {max($count, -[llength $own])}]
    foreach pad [lrange $own 0 [expr {-$count - 1}]] {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $pad} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    set input [$branch findITerm A]
    set net [$input getNet]
    set name trunk_${clock}_${slice}_pad[llength [$block getInsts]]
    set pad [odb::dbInst_create $block $pad_master $name]
    set padded [odb::dbNet_create $block ${name}_net]
    $padded setSigType CLOCK
    $input disconnect
    $input connect $padded
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded
    lassign [$branch getLocation] x y
    $pad setLocation [expr {$x + $units}] $y
    $pad setPlacementStatus PLACED
  }
  puts [format "rebalance: %s at %.1f ps, %+d pads" $slice [dict get $arrivals $slice] $count]
}
