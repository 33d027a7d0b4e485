set corners {slow fast}
source flow/slice/corners.tcl

read_db $::env(BUILD_DIR)/place.odb
source $tech_dir/rc.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_slice] -] \
  -clock [join [dict get $tech::clock_layers isu_slice] -]
set_dont_use $tech::dont_use
set block [ord::get_db_block]

# The scan enable stays free, so that hold repair also covers the shift paths
# of the chains.
set ::scan_enable_free 1
read_sdc $::env(SDC)

# clock wires
# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder would give the macros a tree of their own, clocked well
# apart from their registers. Their clock pins are taken off now and hung on
# the nearest register leaf once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend macro_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# clock tree
# The tree takes no non-default rule, because the global router drops a
# congested rule one net at a time, with a full reroute after each.
set tree_buffers [lsearch -all -inline $tech::clock_buffers BUFx12*]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tech::clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# tree buffers to their loads
# Branch points that fall on a macro are legalized at its edge, up to 85 um
# from their registers, which gave clock pins 98 ps of slew at the typical
# corner. A buffer that stands over 25 um from the middle of its loads is moved
# there, so that the long wire lies ahead of it and the delay to its registers
# hardly changes.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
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

# macros on the register tree
foreach {iterm root} $macro_clocks {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend nets [[[$load getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# completion buffer clock
# The pick drives the completion buffers' address and enable in the cycle of
# the pick, through the age matrix and the slot encoder, and is the slice's
# longest path. Their clock pins are fed through two more buffers, so they
# are clocked later than the registers around them. Their write data and
# address come over at least 60 um of wire from registers, so hold is kept,
# and their read data go only to the slice output register.
set skew_master [[ord::get_db] findMaster [lindex $tech::clock_buffers 0]]
set completion_clocks {}
foreach inst [$block getInsts] {
  if {[string match u_completion.u_buffer_*.u_macro [$inst getName]]} {
    lappend completion_clocks [$inst findITerm clk]
  }
}
if {[llength $completion_clocks] != 2} {
  puts stderr "cts: [llength $completion_clocks] completion buffer clock pins, expected 2"
  exit 1
}
set net [[lindex $completion_clocks 0] getNet]
set box [[lindex $completion_clocks 0] getBBox]
foreach stage {0 1} {
  set buffer [odb::dbInst_create $block $skew_master completion_clock_delay$stage]
  set delayed [odb::dbNet_create $block completion_clock$stage]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  $buffer setLocation [expr {[$box xMin] - 3000 - 2000 * $stage}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net $delayed
}
foreach iterm $completion_clocks {
  $iterm disconnect
  $iterm connect $net
}

estimate_parasitics -placement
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
