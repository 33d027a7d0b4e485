set corners {slow fast}
source flow/slice/corners.tcl

read_db $::env(BUILD_DIR)/place.odb
source $tech_dir/rc.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_slice] -] \
  -clock [join [dict get $tech::clock_layers isu_slice] -]
set_dont_use $tech::dont_use
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set tree_master [[ord::get_db] findMaster [lindex [lsearch -all -inline $tech::clock_buffers BUFx12*] 0]]
set delay_master [[ord::get_db] findMaster [lindex [lsearch -all -inline $tech::clock_buffers BUFx4*] 0]]

# The scan enable stays free, so that hold repair also covers the shift paths
# of the chains.
set ::scan_enable_free 1
read_sdc $::env(SDC)

# clock wires
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# apart from their registers. Their clock pins are taken off now and given
# leaf buffers on the register tree once that is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

# gate copies
# Synthesis gives each enable one gate, and the five data gates clock 512
# registers each, spread over up to 250 um. Left to the tree builder, each
# gate gets a tree of two or three levels of its own, and the free registers
# are then padded with delay buffers to meet them. Instead, every gate's
# registers are split into groups of at most 32 within 40 um (half
# perimeter), and each group gets its own copy of the gate, with the same
# clock, enable and scan enable, and one leaf buffer, both at the middle of
# the group. The groups grow from the register farthest from the middle of
# those left, so that outliers are taken first.
proc point_groups {points max_count max_span} {
  set groups {}
  while {[llength $points] > 0} {
    set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set seed 0
    set farthest -1
    set index 0
    foreach point $points {
      lassign $point x y
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$distance > $farthest} {
        set seed $index
        set farthest $distance
      }
      incr index
    }
    lassign [lindex $points $seed] seed_x seed_y
    set ranked [lsort -real -index 3 [lmap point $points {
      lassign $point x y
      linsert $point 3 [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
    }]]
    set group {}
    set rest {}
    set box [list $seed_x $seed_y $seed_x $seed_y]
    foreach point $ranked {
      lassign $point x y
      lassign $box x_min y_min x_max y_max
      set grown [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
      lassign $grown x_min y_min x_max y_max
      if {[llength $group] < $max_count && $x_max - $x_min + $y_max - $y_min <= $max_span} {
        lappend group [lrange $point 0 2]
        set box $grown
      } else {
        lappend rest [lrange $point 0 2]
      }
    }
    lappend groups $group
    set points $rest
  }
  return $groups
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated_groups {}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach load [$gated_net getITerms] {
    if {[$load isOutputSignal]} continue
    set box [[$load getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $load]
  }
  set index 0
  foreach group [point_groups $points 32 [expr {40 * $units}]] {
    if {$index == 0} {
      set inst $gate
      set net $gated_net
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach pin {ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set number [expr {[llength $gated_groups] / 2}]
    set leaf [odb::dbInst_create $block $tree_master clkbuf_gate_$number]
    set leaf_net [odb::dbNet_create $block clknet_gate_$number]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    foreach point $group {
      set load [lindex $point 2]
      $load disconnect
      $load connect $leaf_net
    }
    foreach cell [list $inst $leaf] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    lappend gated_groups $inst [lmap point $group {
      set load [lindex $point 2]
      string cat [[$load getInst] getName] / [[$load getMTerm] getName]
    }]
    incr index
  }
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $gates] gates, $copies copies, [expr {[llength $gated_groups] / 2}] gated groups"

# clock trees
# The trees take no non-default rule, because the global router drops a
# congested rule one net at a time, with a full reroute after each. The
# gates are off the clock until their feeders are hung, and without
# insertion delay the builder pads no branch.
set tree_buffers [lsearch -all -inline $tech::clock_buffers BUFx12*]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tech::clock_root_buffer \
  -clk_nets [list core_clk ring_clk] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay
set_propagated_clock [all_clocks]

# tree buffers to their loads
# Branch points that fall on a macro are legalized at its edge, up to 85 um
# from their registers, which gave clock pins 98 ps of slew at the typical
# corner. A buffer that stands over 25 um from the middle of its loads is moved
# there, so that the long wire lies ahead of it and the delay to its registers
# hardly changes.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_gate_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} continue
  set middle_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set middle_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > 25000} {
    $inst setLocation $middle_x $middle_y
    puts [format "cts: %s moved %.1f um to its loads" [$inst getName] \
      [expr {(abs($x - $middle_x) + abs($y - $middle_y)) / 1000.0}]]
  }
}

# The moves leave long wires ahead of the moved buffers, which reached 536 ps
# of slew on the u_issue.line_clk branch in slice-route-5.
estimate_parasitics -placement
repair_clock_nets

# clock entry
# The top drives the clock pin through one buffer (BUFx4 in the SDC), and the
# tree's root stands about 130 um away in the middle of the slice, which gave
# 165 ps of slew at the root at the slow corner. A root buffer halfway along
# that wire splits it; beside the pin it left the root 75 ps of slew at the
# typical corner. The SDC is read again, because the timer keeps the pin's
# old drive for loads moved onto its net.
set entry [odb::dbInst_create $block [[ord::get_db] findMaster $tech::clock_root_buffer] clkbuf_core_clk_entry]
set entry_net [odb::dbNet_create $block clknet_core_clk_entry]
$entry_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $entry_net
}
[$entry findITerm A] connect $clock_net
[$entry findITerm Y] connect $entry_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set xs [list [$pin_box xMin]]
set ys [list [$pin_box yMin]]
foreach iterm [$entry_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [[$iterm getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
$entry setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
  [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
$entry setPlacementStatus PLACED
read_sdc $::env(SDC)

# gate feeders
# A gate and its leaf buffer take about as long as a leaf buffer and the
# branch buffer ahead of it, so each gate needs a feeder buffer that stands
# for the next branch level up. Gates are grouped by place, at most 12 within
# 50 um, and each group gets a feeder at its middle.
set gate_points [lmap {gate sinks} $gated_groups {
  lassign [$gate getLocation] x y
  list $x $y [$gate findITerm CLK]
}]
set feeders {}
foreach group [point_groups $gate_points 12 [expr {50 * $units}]] {
  set number [expr {[llength $feeders] / 2}]
  set feeder [odb::dbInst_create $block $tree_master clkbuf_feed_$number]
  set feed_net [odb::dbNet_create $block clknet_feed_$number]
  $feed_net setSigType CLOCK
  [$feeder findITerm Y] connect $feed_net
  set sinks {}
  foreach point $group {
    set clock_pin [lindex $point 2]
    $clock_pin connect $feed_net
    foreach {gate gate_sinks} $gated_groups {
      if {$gate eq [$clock_pin getInst]} {
        lappend sinks {*}$gate_sinks
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
  $feeder setLocation $x $y
  $feeder setPlacementStatus PLACED
  lappend feeders $feeder $sinks
}
puts "cts: [expr {[llength $feeders] / 2}] gate feeders"

# macro leaf buffers
# Each macro gets a leaf buffer of its own beside its clock pins, hung on the
# register tree like a feeder, one level down. The write buffers' pins lie up
# to 70 um from the nearest register leaf, which clocked them 60 to 70 ps
# late when they hung on it.
set hung {}
foreach {feeder sinks} $feeders {
  lappend hung $feeder $sinks 3
}
set macro_leaves [dict create]
foreach iterm $macro_clocks {
  dict lappend macro_leaves [$iterm getInst] $iterm
}
dict for {macro iterms} $macro_leaves {
  set number [expr {[llength $hung] / 3}]
  set leaf [odb::dbInst_create $block $tree_master clkbuf_macro_$number]
  set leaf_net [odb::dbNet_create $block clknet_macro_$number]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  set sinks {}
  foreach iterm $iterms {
    $iterm connect $leaf_net
    lappend sinks [$macro getName]/[[$iterm getMTerm] getName]
  }
  set box [[lindex $iterms 0] getBBox]
  $leaf setLocation [expr {[$box xMin] - 2 * $units}] [$box yMin]
  $leaf setPlacementStatus PLACED
  lappend hung $leaf $sinks 1
}

# early branches
# The clock pin is on the slice's right edge and the tree's root in its
# middle, so the gates at the right edge had no net within reach that
# switched early enough: on clknet_0_core_clk and below, feeders 11 to 13
# stayed 70 to 155 ps from their mark. Two branch buffers beside the clock
# entry take the entry's arrival to the right edge without lengthening the
# trunk's wires, and feeders may hang on them; one left without a load is
# taken out after the rounds.
lassign [$entry getLocation] entry_x entry_y
set early_buffers {}
for {set count 0} {$count < 2} {incr count} {
  set early [odb::dbInst_create $block $tree_master clkbuf_core_clk_early_$count]
  set early_net [odb::dbNet_create $block clknet_core_clk_early_$count]
  $early_net setSigType CLOCK
  [$early findITerm A] connect $entry_net
  [$early findITerm Y] connect $early_net
  $early setLocation $entry_x $entry_y
  $early setPlacementStatus PLACED
  lappend early_buffers $early
}

# feeders on the register tree
# The tree is walked from the clock pin through its buffers. Each feeder and
# macro leaf buffer goes on a net below the clock entry: the clock pin's net
# and the entry's net carry the trunk's long wires, and in a trial that hung
# four feeders on them, their wires at global route gave the clock pin's net
# 212 ps of slew and the entry buffer's load 499 ps at SS, which put the
# tree 238 ps later than the tree stage's estimate and everything hung there
# early, so hold missed by 138 ps at FF. Each goes on the net whose pin
# nearest to the middle of its loads switches closest to the free
# registers' mean arrival less the delay from the buffer to its loads,
# counting 0.25 ps for each um of wire to that pin, and a net takes at most
# four of them. The first round takes the delay
# of three tree levels behind a feeder and one behind a macro leaf buffer,
# later rounds the delay measured, and a buffer moves only for a gain of 5 ps.
proc tree_nets {root} {
  set nets {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^clkbuf_(gate|feed|macro)_} [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc free_registers {nets} {
  set pins {}
  foreach net $nets {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
  }
  return $pins
}

# {net {x y arrival ...}} for every pin of the tree but the hung buffers
proc tree_pins {nets} {
  set pins [dict create]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^clkbuf_(gate|feed|macro)_} [$inst getName]]} continue
      lassign [$inst getLocation] x y
      dict lappend pins $net $x $y \
        [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  return $pins
}

# the net whose nearest pin to (x, y) best meets the target, skipping full
# nets, with its cost and that pin's place
# A pin over 60 um away will get a repeater ahead of the hung buffer, which
# left registers up to 130 ps after the free registers in slice-route-9 when
# the choice ignored it. Their delay is counted by the repeater model
# {per_repeater per_um}: ps for each repeater and ps for each um from the
# pin to the buffer (see the repeaters below).
proc repeat_count {distance} {
  return [expr {int(ceil($distance / 60.0)) - 1}]
}

proc repeat_delay {model distance} {
  lassign $model per_repeater per_um
  return [expr {$per_repeater * [repeat_count $distance] + $per_um * $distance}]
}

# A net that is early for a buffer can take it behind up to three delay
# stages, each counted at the delay model's ps, at 2 ps of cost each. In a
# trial without them, a feeder at the slice's right edge had only the clock
# entry net, 88 ps early, and a tree net 80 ps late within reach, since the
# net between them had its four buffers. With stages given, only those
# stages are tried.
proc best_net {pins x y target full repeat_model delay_ps {stages {0 1 2 3}}} {
  set best ""
  set best_cost ""
  dict for {net points} $pins {
    if {$net in $full} continue
    set nearest ""
    foreach {pin_x pin_y arrival} $points {
      set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / 1000.0}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_arrival $arrival
        set nearest_x $pin_x
        set nearest_y $pin_y
      }
    }
    if {$nearest > 60.0} {
      set nearest_arrival [expr {$nearest_arrival + [repeat_delay $repeat_model $nearest]}]
    }
    foreach count $stages {
      set cost [expr {abs($nearest_arrival + $count * $delay_ps - $target) + 0.25 * $nearest + 2.0 * $count}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $cost $nearest_x $nearest_y $count]
        set best_cost $cost
      }
    }
  }
  return $best
}

# repeaters on long input wires
# A hung buffer more than 60 um from the nearest tree pin of its net gets
# repeaters that split the way into equal pieces of at most 60 um, since
# that wire alone gave up to 133 ps of slew at the typical corner, and one
# repeater halfway on a longer way left 160.2 ps at its input at the typical
# corner (slice-fix-2). The repeaters go in as soon as the buffer is hung, so
# that every round measures the tree as it will stay: in a trial that hung
# the buffers without their repeaters, their long wires loaded the tree and
# put the free registers 45 ps later than with the repeaters in, and the
# ingress data registers ended 81 ps after the mean of the port registers.
# The repeaters' delay, from the arrival at the nearest pin of their net to
# that at the input after them, is counted by the repeater model. The
# first round counts one tree stage for a repeater. Each later round
# measures the repeaters in place and fits the model to them: in
# slice-eco-8 a repeater counted as one tree stage took 96.4 ps at SS, and
# the registers below it came 72 ps after the mean of the port registers.

# the repeaters of a hung buffer, from the one on its net
proc repeaters_of {feeder} {
  global block
  set found {}
  for {set count 0} {1} {incr count} {
    set repeater [$block findInst [$feeder getName]_repeat_$count]
    if {$repeater eq "NULL"} break
    lappend found $repeater
  }
  return $found
}

proc repeater_of {feeder} {
  set repeaters [repeaters_of $feeder]
  return [expr {[llength $repeaters] > 0 ? [lindex $repeaters 0] : "NULL"}]
}

# the delay stages ahead of a hung buffer, from the first
proc delay_stages {feeder} {
  global block
  set found {}
  for {set count 0} {1} {incr count} {
    set stage [$block findInst [$feeder getName]_delay_$count]
    if {$stage eq "NULL"} break
    lappend found $stage
  }
  return $found
}

# the net that a hung buffer, its delay stages or its repeater take their
# clock from
proc hung_net {feeder} {
  set repeater [repeater_of $feeder]
  if {$repeater ne "NULL"} {
    return [[$repeater findITerm A] getNet]
  }
  set stages [delay_stages $feeder]
  if {[llength $stages] > 0} {
    return [[[lindex $stages 0] findITerm A] getNet]
  }
  return [[$feeder findITerm A] getNet]
}

proc unhang {feeder} {
  set input [$feeder findITerm A]
  foreach cell [concat [delay_stages $feeder] [lreverse [repeaters_of $feeder]]] {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
}

# puts a new cell ahead of a buffer's input, its own input left open
proc insert_ahead {input master name x y} {
  global block
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$cell findITerm Y] connect $output
  $input connect $output
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return $cell
}

# hangs a buffer on a net behind its delay stages, with repeaters ahead of
# them where its nearest tree pin is over 60 um away, one for each 60 um
# begun after the first
proc hang {feeder net count} {
  global block units tree_master delay_master
  set input [$feeder findITerm A]
  lassign [$feeder getLocation] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[regexp {^clkbuf_(gate|feed|macro)_} [[$iterm getInst] getName]]} continue
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_x $pin_x
      set nearest_y $pin_y
    }
  }
  # from the buffer back to the net
  for {set stage [expr {$count - 1}]} {$stage >= 0} {incr stage -1} {
    set cell [insert_ahead $input $delay_master [$feeder getName]_delay_$stage $x $y]
    set input [$cell findITerm A]
  }
  # evenly along the way to the nearest pin, the last nearest the pin
  set count [expr {int(ceil(double($nearest) / (60 * $units))) - 1}]
  for {set repeat [expr {$count - 1}]} {$repeat >= 0} {incr repeat -1} {
    set share [expr {double($count - $repeat) / ($count + 1)}]
    set cell [insert_ahead $input $tree_master [$feeder getName]_repeat_$repeat \
      [expr {round($x + ($nearest_x - $x) * $share)}] [expr {round($y + ($nearest_y - $y) * $share)}]]
    set input [$cell findITerm A]
  }
  $input connect $net
}

# {repeater distance measured} of every hung buffer with a repeater, the
# delay from the nearest pin of its net to the input after it
proc measure_repeaters {hung} {
  global units
  set found {}
  foreach {feeder sinks levels} $hung {
    set repeater [repeater_of $feeder]
    if {$repeater eq "NULL"} continue
    lassign [$feeder getLocation] x y
    set nearest ""
    foreach iterm [[[$repeater findITerm A] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^clkbuf_(gate|feed|macro)_} [$inst getName]]} continue
      lassign [$inst getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_pin [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    set next [lindex [delay_stages $feeder] 0]
    set next_pin [expr {$next eq "" ? [$feeder getName] : [$next getName]}]/A
    lappend found $repeater [expr {double($nearest) / $units}] \
      [expr {[get_property [get_pins $next_pin] arrival_max_rise] \
        - [get_property [get_pins $nearest_pin] arrival_max_rise]}]
  }
  return $found
}

# the repeater model fitted to measured delays by least squares
# With one count of repeaters among them, or a fit below zero, a repeater
# counts one tree stage and the wire takes the rest.
proc fit_repeaters {measured stage_ps} {
  set nn 0.0; set nd 0.0; set dd 0.0; set nm 0.0; set dm 0.0
  foreach {repeater distance delay} $measured {
    set n [repeat_count $distance]
    set nn [expr {$nn + $n * $n}]
    set nd [expr {$nd + $n * $distance}]
    set dd [expr {$dd + $distance * $distance}]
    set nm [expr {$nm + $n * $delay}]
    set dm [expr {$dm + $distance * $delay}]
  }
  set det [expr {$nn * $dd - $nd * $nd}]
  if {abs($det) > 1e-6 * $nn * $dd} {
    set per_repeater [expr {($nm * $dd - $dm * $nd) / $det}]
    set per_um [expr {($nn * $dm - $nd * $nm) / $det}]
    if {$per_repeater >= 0.0 && $per_um >= 0.0} {
      return [list $per_repeater $per_um]
    }
  }
  return [list $stage_ps [expr {max(0.0, ($dm - $stage_ps * $nd) / $dd)}]]
}

# the delay of every delay stage, from its input to the next input
proc measure_stages {hung} {
  set found {}
  foreach {feeder sinks levels} $hung {
    set stages [delay_stages $feeder]
    if {[llength $stages] == 0} continue
    foreach stage $stages next [concat [lrange $stages 1 end] [list $feeder]] {
      lappend found [expr {[get_property [get_pins [$next getName]/A] arrival_max_rise] \
        - [get_property [get_pins [$stage getName]/A] arrival_max_rise]}]
    }
  }
  return $found
}

# rounds of hanging, judged on the tree stage's estimate
proc hang_rounds {label rounds} {
  global clock_net entry_net hung stage_ps repeat_model delay_ps
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set nets [tree_nets $clock_net]
    set free_mean [mean_arrival [free_registers $nets]]
    if {![info exists stage_ps]} {
      set stages {}
      foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        lappend stages [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
          - [get_property [get_pins $name/A] arrival_max_rise]}]
      }
      set stage_ps [expr {[tcl::mathop::+ {*}$stages] / [llength $stages]}]
      set repeat_model [list $stage_ps 0.0]
      set delay_ps $stage_ps
    }
    set stage_delays [measure_stages $hung]
    if {[llength $stage_delays] > 0} {
      set delay_ps [expr {[tcl::mathop::+ {*}$stage_delays] / [llength $stage_delays]}]
    }
    set measured [measure_repeaters $hung]
    if {[llength $measured] > 0} {
      set repeat_model [fit_repeaters $measured $stage_ps]
    }
    set pins [dict remove [tree_pins $nets] $clock_net $entry_net]
    set taken [dict create]
    foreach {feeder sinks levels} $hung {
      set net [hung_net $feeder]
      if {$net ne "NULL"} {
        dict incr taken $net
      }
    }
    set moved 0
    foreach {feeder sinks levels} $hung {
      set current [hung_net $feeder]
      if {$current eq "NULL"} {
        set delay [expr {$levels * $stage_ps}]
      } else {
        set delay [expr {[mean_arrival $sinks] - [get_property [get_pins [$feeder getName]/A] arrival_max_rise]}]
      }
      set full [dict keys [dict filter $taken script {net count} {expr {$count >= 4 && $net ne $current}}]]
      lassign [$feeder getLocation] x y
      set target [expr {$free_mean - $delay}]
      lassign [best_net $pins $x $y $target $full $repeat_model $delay_ps] best best_cost - - count
      if {$current ne "NULL"} {
        lassign [best_net [dict filter $pins key $current] $x $y $target {} $repeat_model $delay_ps \
          [list [llength [delay_stages $feeder]]]] - current_cost
        if {$current_cost - $best_cost < 5.0} continue
        dict incr taken $current -1
      }
      unhang $feeder
      hang $feeder $best $count
      dict incr taken $best
      incr moved
      puts [format "cts: %s round %d, %s to %s behind %d delay stages, target %.1f ps, cost %.1f ps" $label $round \
        [$feeder getName] [$best getName] $count $target $best_cost]
    }
    puts [format "cts: %s round %d, free registers at %.1f ps, repeaters %.1f ps each and %.3f ps/um, delay stages %.1f ps, %d buffers hung" \
      $label $round $free_mean {*}$repeat_model $delay_ps $moved]
    if {$moved == 0} break
  }
}

proc report_hung {} {
  global hung repeat_model
  foreach {repeater distance delay} [measure_repeaters $hung] {
    puts [format "cts: %s over %.1f um: %.1f ps measured, %.1f ps modelled" \
      [$repeater getName] $distance $delay [repeat_delay $repeat_model $distance]]
  }
  set stage_delays [measure_stages $hung]
  if {[llength $stage_delays] > 0} {
    puts [format "cts: %d delay stages, %.1f to %.1f ps" [llength $stage_delays] \
      [tcl::mathfunc::min {*}$stage_delays] [tcl::mathfunc::max {*}$stage_delays]]
  }
}

hang_rounds placement 12
foreach early $early_buffers {
  set early_net [[$early findITerm Y] getNet]
  if {[llength [$early_net getITerms]] > 1} continue
  puts "cts: [$early getName] drives no load and is taken out"
  odb::dbInst_destroy $early
  odb::dbNet_destroy $early_net
}
estimate_parasitics -placement
report_hung

# arrival by branch
# cells from the clock pin to each register, gates counted
estimate_parasitics -placement
set gated_pins [concat {*}[lmap {gate sinks} $gated_groups {set sinks}]]
set gated [dict create]
foreach pin $gated_pins {
  dict set gated $pin 1
}
set depths [dict create]
set queue [list $clock_net 0]
while {[llength $queue] > 0} {
  set queue [lassign $queue net depth]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    } elseif {[string match ICG* $master]} {
      lappend queue [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]
    } elseif {[[$inst getMaster] isSequential]} {
      set branch [expr {[dict exists $gated [$inst getName]/[[$load getMTerm] getName]] ? "gated" : "free"}]
      dict incr depths "$branch $depth"
    }
  }
}
dict for {key count} [lsort -stride 2 -index 0 $depths] {
  puts "cts: $count [lindex $key 0] registers [lindex $key 1] cells below the clock pin"
}
set free_pins [free_registers [tree_nets $clock_net]]
set free_arrivals [lmap pin $free_pins {get_property [get_pins $pin] arrival_max_rise}]
puts [format "cts: free registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $free_pins] \
  [tcl::mathfunc::min {*}$free_arrivals] [tcl::mathfunc::max {*}$free_arrivals] [mean_arrival $free_pins]]
set gated_arrivals [lmap pin $gated_pins {get_property [get_pins $pin] arrival_max_rise}]
puts [format "cts: gated registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $gated_pins] \
  [tcl::mathfunc::min {*}$gated_arrivals] [tcl::mathfunc::max {*}$gated_arrivals] [mean_arrival $gated_pins]]
foreach iterm $macro_clocks {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "cts: %s at %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
report_clock_skew

# timing after the tree
# Port delays count from the mean clock arrival at the registers, which the
# SDC measures once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
# The gate copies share their enable and scan enable nets, which are
# buffered again for the new loads.
repair_design
unset_dont_use $tech::hold_buffers
# setup in functional mode, hold with the scan enable free, as at global route
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [dict get $tech::setup_margin_ps cts] \
  -repair_tns 100 -max_passes 10000
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin [dict get $tech::hold_margin_ps cts] \
  -max_buffer_percent 30

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -format slack_only
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap input fanout} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {slew cap input fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD_DIR)/cts.odb
