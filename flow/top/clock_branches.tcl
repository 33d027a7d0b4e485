# late port register branches on the routed top
# The register tree is padded by about 300 ps at its root so that the top's
# registers meet the slices' registers, and its branches start after the
# pads. A port register far from the others then hangs on a long branch that
# starts late: on top-eco-3, u_dispatch.req_valid[0] and [1] stand by the
# pins of u_slice0 and u_slice1, about 200 um from the clock pin, and their
# leaf buffer hung on a chain of six buffers that the tree's wire repair had
# put on the branch from clkbuf_4_14_0_core_clk_regs, so that they were
# clocked 154.9 ps after the mean of the port registers at SS, against
# 62.5 ps; the leaf served both, 86 um apart, and their clock pins saw
# 73.1 ps of slew at TT, against 60 ps.
#
# For each branch with a port register later than the mean by more than
# the target, the branch's chain of single-load buffers is cut from the tree
# where it starts and joined to the ancestor whose output arrives nearest
# the time that brings those registers to the mean. A late register more
# than the leaf distance from its leaf buffer then gets a leaf buffer of its
# own beside it, as does any register that shares such a leaf buffer from
# farther than that. The changes are judged on the extraction of the routed
# top, and the ECO stage routes the nets that they change.
#
# The caller has read the routed database and its extraction and the SDC.

source flow/common/port_registers.tcl

proc branch_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# the instance that drives a net, or NULL
proc branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc branch_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc branch_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc branch_distance_um {a b} {
  global block
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$block getDbUnitsPerMicron])}]
}

proc late_port_branches {clock_name target_ps leaf_distance_um reach_um} {
  global block
  set registers [port_registers $clock_name]
  if {[dict size $registers] == 0} {
    error "clock_branches: no port registers on $clock_name"
  }
  set sum 0.0
  set arrivals {}
  dict for {name inst} $registers {
    set arrival [branch_arrival $name/CLK]
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $registers]}]

  # late registers, grouped by the start of the chain that their leaf
  # buffer hangs on
  set starts {}
  dict for {name arrival} $arrivals {
    if {$arrival - $mean <= $target_ps} continue
    set register [dict get $registers $name]
    set leaf [branch_driver [[$register findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![branch_is_buffer $leaf]} {
      puts "clock_branches: $name is [format %.1f [expr {$arrival - $mean}]] ps late, with no leaf buffer"
      continue
    }
    set start $leaf
    while 1 {
      set input [[$start findITerm A] getNet]
      set driver [branch_driver $input]
      if {$driver eq "NULL" || ![branch_is_buffer $driver] || [branch_loads $input] != 1} break
      set start $driver
    }
    dict lappend starts [$start getName] $name
  }
  puts [format "clock_branches: %s: %d port registers, mean %.1f ps, %d branches with a register later than %.1f ps" \
    $clock_name [dict size $registers] $mean [dict size $starts] $target_ps]

  set joined 0
  set leaves 0
  dict for {start_name late} $starts {
    set start [$block findInst $start_name]
    set offset 0.0
    foreach name $late {
      set offset [expr {$offset + [dict get $arrivals $name] - $mean}]
    }
    set offset [expr {$offset / [llength $late]}]
    set wanted [expr {[branch_arrival $start_name/A] - $offset}]
    # ancestors of the chain's start, up to the clock's root
    set best ""
    set best_miss [expr {abs($offset)}]
    set input [[$start findITerm A] getNet]
    set driver [branch_driver $input]
    while {$driver ne "NULL" && [branch_is_buffer $driver]} {
      if {[branch_distance_um $driver $start] <= $reach_um} {
        set miss [expr {abs([branch_arrival [$driver getName]/Y] - $wanted)}]
        if {$miss < $best_miss} {
          set best $driver
          set best_miss $miss
        }
      }
      set driver [branch_driver [[$driver findITerm A] getNet]]
    }
    if {$best ne "" && $best ne [branch_driver $input]} {
      set old [[branch_driver $input] getName]
      [$start findITerm A] disconnect
      [$start findITerm A] connect [[$best findITerm Y] getNet]
      incr joined
      puts [format "clock_branches:   %s (%d late, %.1f ps on average) moved from %s to %s, whose output arrives %.1f ps from the wanted %.1f ps" \
        $start_name [llength $late] $offset $old [$best getName] $best_miss $wanted]
    } else {
      puts [format "clock_branches:   %s (%d late, %.1f ps on average) keeps its place: no ancestor within %.0f um comes nearer" \
        $start_name [llength $late] $offset $reach_um]
    }
    # a leaf of their own for the registers far from the leaf buffers of
    # the late registers
    set leaf_names {}
    foreach name $late {
      set register [$block findInst $name]
      dict set leaf_names [[branch_driver [[$register findITerm CLK] getNet]] getName] 1
    }
    foreach leaf_name [dict keys $leaf_names] {
      set leaf [$block findInst $leaf_name]
      set sinks {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [port_is_register [$iterm getInst]]} {
          lappend sinks [$iterm getInst]
        }
      }
      foreach register $sinks {
        if {[branch_distance_um $leaf $register] <= $leaf_distance_um} continue
        set new_name clkbuf_port_[llength [$block getInsts]]
        set new_leaf [odb::dbInst_create $block [$leaf getMaster] $new_name]
        set net [odb::dbNet_create $block ${new_name}_net]
        $net setSigType CLOCK
        lassign [$register getLocation] x y
        $new_leaf setLocation $x $y
        $new_leaf setPlacementStatus PLACED
        [$new_leaf findITerm A] connect [[$leaf findITerm A] getNet]
        [$new_leaf findITerm Y] connect $net
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $net
        incr leaves
        puts [format "clock_branches:   %s gets leaf %s of its own, %.1f um from %s" \
          [$register getName] $new_name [branch_distance_um $leaf $register] $leaf_name]
      }
    }
  }
  global_connect
  return [list $joined $leaves]
}
